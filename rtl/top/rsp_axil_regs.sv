// AXI4-Lite register block
//
// The slave takes one access at a time and drives every handshake and response from a
// register. It waits for AW and W together, or for AR, and alternates between them when
// both are offered. A write of a valid code to CMD_OP starts a command through the bridge
// and is answered when the command ends. After a reset the slave accepts nothing until the
// bridge reports that the core half has no command outstanding.
module rsp_axil_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Bridge
  output logic        command_start,
  output logic [2:0]  command_op,
  output logic [10:0] command_conn,
  output logic [2:0]  command_select,
  output logic [55:0] command_data,
  input  logic        bridge_idle,
  input  logic        core_in_reset,
  input  logic        command_done,
  input  logic        command_cut,
  input  logic        command_found,
  input  logic [63:0] command_result
);

  localparam logic [31:0] ID_VALUE = 32'h5253_5001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_PARAMS = 6'h01;
  localparam logic [5:0] ADDR_CMD_CONN = 6'h04;
  localparam logic [5:0] ADDR_CMD_SEQ = 6'h05;
  localparam logic [5:0] ADDR_CMD_WINDOW = 6'h06;
  localparam logic [5:0] ADDR_CMD_SELECT = 6'h07;
  localparam logic [5:0] ADDR_CMD_OP = 6'h08;
  localparam logic [5:0] ADDR_CMD_STATUS = 6'h09;
  localparam logic [5:0] ADDR_RESULT_LO = 6'h0A;
  localparam logic [5:0] ADDR_RESULT_HI = 6'h0B;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    COMMAND_START,
    COMMAND_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   read_last;

  logic [10:0] cmd_conn;
  logic [31:0] cmd_seq;
  logic [23:0] cmd_window;
  logic [2:0]  cmd_select;
  logic [2:0]  cmd_op;
  logic        status_found;
  logic        status_cut;
  logic [63:0] result;

  logic        write_offered;
  logic        write_go;
  logic        read_go;
  logic        write_misaligned;
  logic        read_misaligned;
  logic [5:0]  write_word;
  logic        write_register;
  logic        op_write;
  logic        op_valid;
  logic        op_reads;
  logic [31:0] read_value;
  logic [7:0]  range_slots;

  assign range_slots = 8'(rsp_pkg::RANGE_SLOTS);

  // Access selection
  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign write_go = write_offered & (!s_axi_arvalid | read_last);
  assign read_go = s_axi_arvalid & (!write_offered | !read_last);

  // Write decode, in the handshake cycle
  assign write_misaligned = s_axi_awaddr[1:0] != 2'b00;
  assign write_word = s_axi_awaddr[7:2];
  assign write_register = (state == WRITE_ACCEPT) & !write_misaligned;
  assign op_write = write_register & (write_word == ADDR_CMD_OP) & s_axi_wstrb[0];
  assign op_valid = s_axi_wdata[2:0] >= rsp_pkg::OP_SETUP && s_axi_wdata[2:0] <= rsp_pkg::OP_READ_COUNTER;

  // Command start
  assign command_start = (state == COMMAND_START) & !core_in_reset & bridge_idle;
  assign command_op = cmd_op;
  assign command_conn = cmd_conn;
  assign command_select = cmd_select;
  assign command_data = {cmd_window, cmd_seq};
  assign op_reads = cmd_op == rsp_pkg::OP_READ_STATE || cmd_op == rsp_pkg::OP_READ_COUNTER;

  // Handshake and state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= SETTLE;
      read_last <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      case (state)
        SETTLE: begin
          if (bridge_idle) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (write_go) begin
            state <= WRITE_ACCEPT;
            read_last <= 1'b0;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (read_go) begin
            state <= READ_ACCEPT;
            read_last <= 1'b1;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (op_write && op_valid) begin
            state <= COMMAND_START;
          end else begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= (write_misaligned || op_write) ? RESP_SLVERR : RESP_OKAY;
          end
        end
        COMMAND_START: begin
          if (core_in_reset) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (bridge_idle) begin
            state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (command_done) begin
            state <= WRITE_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= command_cut ? RESP_SLVERR : RESP_OKAY;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state <= READ_RESPONSE;
          s_axi_arready <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_misaligned ? RESP_SLVERR : RESP_OKAY;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // Command registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cmd_conn <= '0;
      cmd_seq <= '0;
      cmd_window <= '0;
      cmd_select <= '0;
    end else if (write_register) begin
      case (write_word)
        ADDR_CMD_CONN: begin
          if (s_axi_wstrb[0]) begin
            cmd_conn[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            cmd_conn[10:8] <= s_axi_wdata[10:8];
          end
        end
        ADDR_CMD_SEQ: begin
          for (int b = 0; b < 4; b++) begin
            if (s_axi_wstrb[b]) begin
              cmd_seq[8*b+:8] <= s_axi_wdata[8*b+:8];
            end
          end
        end
        ADDR_CMD_WINDOW: begin
          for (int b = 0; b < 3; b++) begin
            if (s_axi_wstrb[b]) begin
              cmd_window[8*b+:8] <= s_axi_wdata[8*b+:8];
            end
          end
        end
        ADDR_CMD_SELECT: begin
          if (s_axi_wstrb[0]) begin
            cmd_select <= s_axi_wdata[2:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The code is held for the bridge while the command is outstanding.
  always_ff @(posedge axi_clk) begin
    if (op_write && op_valid) begin
      cmd_op <= s_axi_wdata[2:0];
    end
  end

  // Command status and result
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      status_found <= 1'b0;
      status_cut <= 1'b0;
      result <= '0;
    end else if (state == COMMAND_WAIT && command_done) begin
      if (command_cut) begin
        status_cut <= 1'b1;
      end else begin
        status_found <= command_found;
        status_cut <= 1'b0;
        result <= op_reads ? command_result : 64'd0;
      end
    end
  end

  // Read data
  assign read_misaligned = s_axi_araddr[1:0] != 2'b00;

  always_comb begin
    case (s_axi_araddr[7:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PARAMS: read_value = {16'd0, range_slots, 8'd8};
      ADDR_CMD_CONN: read_value = {21'd0, cmd_conn};
      ADDR_CMD_SEQ: read_value = cmd_seq;
      ADDR_CMD_WINDOW: read_value = {8'd0, cmd_window};
      ADDR_CMD_SELECT: read_value = {29'd0, cmd_select};
      ADDR_CMD_STATUS: read_value = {29'd0, core_in_reset, status_cut, status_found};
      ADDR_RESULT_LO: read_value = result[31:0];
      ADDR_RESULT_HI: read_value = result[63:32];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (state == READ_ACCEPT) begin
      s_axi_rdata <= read_misaligned ? 32'd0 : read_value;
    end
  end

endmodule
