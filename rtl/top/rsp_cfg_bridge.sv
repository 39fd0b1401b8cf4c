// Configuration bridge between axi_clk and clk
//
// The AXI half holds a request level from the start of a command until its answer is taken.
// The core half picks the request up, sends the command to the engine named by conn[2:0]
// and holds the answer until the request falls, so the two halves run a four-phase
// handshake. Because axi_clk is derived from clk, every crossing is a plain synchronous
// path with at least one core cycle of setup and needs no synchronizer. A core reset ends an
// outstanding request with an error. After an AXI reset the register block waits for the
// core half to go idle, which it does on its own once the request has fallen.
module rsp_cfg_bridge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic              test_enable,
  input  logic              axi_clk,
  input  logic              axi_rst_n,

  // AXI half
  input  logic              command_start,
  input  logic [2:0]        command_op,
  input  logic [10:0]       command_conn,
  input  logic [2:0]        command_select,
  input  logic [55:0]       command_data,
  output logic              bridge_idle,
  output logic              core_in_reset,
  output logic              command_done,
  output logic              command_cut,
  output logic              command_found,
  output logic [63:0]       command_result,

  // Engines
  output logic [7:0]        cfg_req_valid,
  output logic [2:0]        cfg_req_op,
  output logic [7:0]        cfg_req_index,
  output logic [2:0]        cfg_req_select,
  output logic [55:0]       cfg_req_data,
  input  logic [7:0]        cfg_rsp_valid,
  input  logic [7:0]        cfg_rsp_found,
  input  logic [7:0][63:0]  cfg_rsp_data,

  // Discard marks for the dispatcher
  output logic              mark_valid,
  output logic [10:0]       mark_conn
);

  logic        request;
  logic        busy;
  logic        done;
  logic        pick_up;
  logic        answer;
  logic [2:0]  target;
  logic [7:0]  target_select;
  logic        response_found;
  logic [63:0] response_data;
  logic        command_clk;
  logic        response_clk;

  // AXI half
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (command_start) begin
      request <= 1'b1;
    end else if (command_done) begin
      request <= 1'b0;
    end
  end

  assign core_in_reset = !core_ready;
  assign bridge_idle = !busy;
  assign command_done = request & (done | !core_ready);
  assign command_cut = !core_ready;
  assign command_found = response_found;
  assign command_result = response_data;

  // Core half
  assign pick_up = request & !busy & core_ready;
  assign answer = busy & !done & cfg_rsp_valid[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (pick_up) begin
      busy <= 1'b1;
    end else if (answer) begin
      done <= 1'b1;
    end else if (done && !request) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
  end

  // Command register toward the engines
  always_comb begin
    target_select = '0;
    target_select[command_conn[2:0]] = pick_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
      mark_valid <= 1'b0;
    end else begin
      cfg_req_valid <= target_select;
      mark_valid <= pick_up & (command_op == rsp_pkg::OP_SETUP || command_op == rsp_pkg::OP_TEARDOWN);
    end
  end

  rsp_clock_gate u_command_gate (
    .clk(clk),
    .enable(pick_up),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    target <= command_conn[2:0];
    cfg_req_op <= command_op;
    cfg_req_index <= command_conn[10:3];
    cfg_req_select <= command_select;
    cfg_req_data <= command_data;
  end

  assign mark_conn = {cfg_req_index, target};

  // Response register
  // Only one command is outstanding, so the engines' answers share one register behind a
  // multiplexer on the target engine instead of eight far-end registers.
  rsp_clock_gate u_response_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_found <= cfg_rsp_found[target];
    response_data <= cfg_rsp_data[target];
  end

endmodule
