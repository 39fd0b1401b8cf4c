// Command register, command responses and event counters
// A command from the port waits here until issue takes it, and stays in the register until
// its response, which is formed at C2 and leaves in C3. Counters count every result in its C9.
module rsp_engine_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,

  // command port
  input  logic        cfg_req_valid,
  input  logic [2:0]  cfg_req_op,
  input  logic [7:0]  cfg_req_index,
  input  logic [2:0]  cfg_req_select,
  input  logic [55:0] cfg_req_data,

  // response port
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_found,
  output logic [63:0] cfg_rsp_data,

  // issue
  output logic        cmd_request,
  input  logic        cmd_issue,
  input  logic        cmd_c2,

  // command register toward the memory
  output logic [2:0]  cmd_op,
  output logic [7:0]  cmd_index,
  output logic [2:0]  cmd_select,
  output logic [55:0] cmd_data,
  input  logic        cmd_found,
  input  logic [63:0] read_word,

  // results
  input  logic        c9_valid,
  input  logic [2:0]  c9_status
);

  // Command register
  logic command_clk;

  rsp_clock_gate u_command_gate (
    .clk(clk),
    .enable(cfg_req_valid),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_op <= cfg_req_op;
    cmd_index <= cfg_req_index;
    cmd_select <= cfg_req_select;
    cmd_data <= cfg_req_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cmd_request <= 1'b0;
    end
    else if (cfg_req_valid) begin
      cmd_request <= 1'b1;
    end
    else if (cmd_issue) begin
      cmd_request <= 1'b0;
    end
  end

  // Event counters
  logic [rsp_pkg::COUNTERS-1:0]       count_event;
  logic [rsp_pkg::COUNTERS-1:0][31:0] counter;

  assign count_event[rsp_pkg::COUNTER_SEGMENTS] = c9_valid;
  assign count_event[rsp_pkg::COUNTER_RANGE_FULL] = c9_valid & (c9_status == rsp_pkg::STATUS_DROP_RANGE_FULL);
  assign count_event[rsp_pkg::COUNTER_WINDOW] = c9_valid & (c9_status == rsp_pkg::STATUS_DROP_WINDOW);
  assign count_event[rsp_pkg::COUNTER_NOT_SET_UP] = c9_valid & ((c9_status == rsp_pkg::STATUS_DROP_NOT_SET_UP) | (c9_status == rsp_pkg::STATUS_DROP_DISCARDED));
  assign count_event[rsp_pkg::COUNTER_DUPLICATE] = c9_valid & (c9_status == rsp_pkg::STATUS_DUPLICATE);

  for (genvar i = 0; i < rsp_pkg::COUNTERS; i++) begin : g_counter
    logic counter_clk;

    rsp_clock_gate u_counter_gate (
      .clk(clk),
      .enable(count_event[i] | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(counter_clk)
    );

    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    // The carry into the upper half comes from a flag registered on the free-running clock.
    // Results are at least 8 cycles apart, so the flag is always current when the next one
    // counts, and the incrementer stays 16 bits deep.
    always_ff @(posedge clk) begin
      low_full <= (low == 16'hffff);
    end

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        low <= 16'd0;
        high <= 16'd0;
      end
      else begin
        low <= low + 16'd1;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign counter[i] = {high, low};
  end

  // Response
  logic [31:0] counter_word;
  logic [63:0] response_data;
  logic        response_clk;

  always_comb begin
    counter_word = '0;
    for (int i = 0; i < rsp_pkg::COUNTERS; i++) begin
      if (cmd_select == 3'(i)) begin
        counter_word = counter[i];
      end
    end
  end

  always_comb begin
    case (cmd_op)
      rsp_pkg::OP_READ_STATE: response_data = read_word;
      rsp_pkg::OP_READ_COUNTER: response_data = {32'd0, counter_word};
      default: response_data = '0;
    endcase
  end

  rsp_clock_gate u_response_gate (
    .clk(clk),
    .enable(cmd_c2),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_found <= cmd_found;
    cfg_rsp_data <= response_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end
    else begin
      cfg_rsp_valid <= cmd_c2;
    end
  end

endmodule
