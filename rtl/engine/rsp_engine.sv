// Reassembly engine partition
// Segments pass the ingress queue and issue, read the state and range SRAMs at C0, go
// through the range-insert unit from C2 to C9 and leave over the result link. Commands
// share the SRAMs between segment issues and answer on the configuration port.
module rsp_engine (
  input  logic         clk,
  input  logic         rst_n,

  // segments
  input  logic         seg_valid,
  input  logic [95:0]  seg_data,
  input  logic         seg_discard,
  output logic         seg_credit,

  // configuration
  input  logic         cfg_req_valid,
  input  logic [2:0]   cfg_req_op,
  input  logic [7:0]   cfg_req_index,
  input  logic [2:0]   cfg_req_select,
  input  logic [55:0]  cfg_req_data,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_found,
  output logic [63:0]  cfg_rsp_data,

  // results
  output logic         res_valid,
  output logic         res_first,
  output logic [207:0] res_data,
  input  logic         res_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RANGE_SLOTS = rsp_pkg::RANGE_SLOTS;

  // Scan is stitched after synthesis.
  assign scan_out = '0;

  // Reset port register. The request valid registers take the pin reset instead, so that a
  // segment or command in the first cycle with rst_n high is kept and meets logic that has
  // just left reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Command register fields and result register status
  logic [2:0]  cmd_op;
  logic [7:0]  cmd_index;
  logic [2:0]  cmd_select;
  logic [55:0] cmd_data;
  logic        cmd_found;
  logic [63:0] read_word;
  logic        cmd_c0;
  logic        c9_valid;
  logic [2:0]  c9_status;

  // Ingress queue
  logic        head_valid;
  logic [31:0] head_seq;
  logic [15:0] head_length;
  logic [23:0] head_tag;
  logic [7:0]  head_index;
  logic        head_discard;
  logic        pop;
  logic        mark_valid;

  // Setup and teardown mark waiting segments of their index when they issue.
  assign mark_valid = cmd_c0 & ((cmd_op == rsp_pkg::OP_SETUP) | (cmd_op == rsp_pkg::OP_TEARDOWN));

  rsp_ingress_queue u_ingress_queue (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .test_enable(scan_en),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .mark_valid(mark_valid),
    .mark_index(cmd_index),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .head_length(head_length),
    .head_tag(head_tag),
    .head_index(head_index),
    .head_discard(head_discard),
    .pop(pop)
  );

  // Issue
  logic        cmd_request;
  logic        cmd_issue;
  logic        result_free;
  logic        seg_set_up;
  logic [31:0] issue_seq;
  logic [15:0] issue_length;
  logic [23:0] issue_tag;
  logic [7:0]  issue_index;
  logic        issue_discard;
  logic        seg_c0;
  logic        seg_c1;
  logic        seg_c2;
  logic        cmd_c1;
  logic        cmd_c2;
  logic        last_in_flight;

  rsp_engine_issue u_issue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_seq(head_seq),
    .head_length(head_length),
    .head_tag(head_tag),
    .head_index(head_index),
    .head_discard(head_discard),
    .pop(pop),
    .seg_credit(seg_credit),
    .cmd_request(cmd_request),
    .cmd_issue(cmd_issue),
    .result_free(result_free),
    .last_set_up(seg_set_up),
    .issue_seq(issue_seq),
    .issue_length(issue_length),
    .issue_tag(issue_tag),
    .issue_index(issue_index),
    .issue_discard(issue_discard),
    .seg_c0(seg_c0),
    .seg_c1(seg_c1),
    .seg_c2(seg_c2),
    .cmd_c0(cmd_c0),
    .cmd_c1(cmd_c1),
    .cmd_c2(cmd_c2),
    .last_in_flight(last_in_flight)
  );

  // Configuration and counters
  rsp_engine_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .test_enable(scan_en),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_found(cfg_rsp_found),
    .cfg_rsp_data(cfg_rsp_data),
    .cmd_request(cmd_request),
    .cmd_issue(cmd_issue),
    .cmd_c2(cmd_c2),
    .cmd_op(cmd_op),
    .cmd_index(cmd_index),
    .cmd_select(cmd_select),
    .cmd_data(cmd_data),
    .cmd_found(cmd_found),
    .read_word(read_word),
    .c9_valid(c9_valid),
    .c9_status(c9_status)
  );

  // State and range memory
  logic [7:0]                   c9_index;
  logic                         c9_write;
  logic [63:0]                  c9_state_word;
  logic [RANGE_SLOTS-1:0][63:0] c9_range_word;
  logic [63:0]                  state_word;
  logic [RANGE_SLOTS-1:0][63:0] range_word;

  rsp_state_memory u_state_memory (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .seg_c0(seg_c0),
    .seg_c1(seg_c1),
    .seg_index(issue_index),
    .last_in_flight(last_in_flight),
    .cmd_c0(cmd_c0),
    .cmd_c1(cmd_c1),
    .cmd_op(cmd_op),
    .cmd_index(cmd_index),
    .cmd_select(cmd_select),
    .cmd_data(cmd_data),
    .c9_valid(c9_valid),
    .c9_index(c9_index),
    .c9_write(c9_write),
    .c9_state_word(c9_state_word),
    .c9_range_word(c9_range_word),
    .state_word(state_word),
    .range_word(range_word),
    .seg_set_up(seg_set_up),
    .cmd_found(cmd_found),
    .read_word(read_word)
  );

  // Range-insert unit
  logic [95:0]  c9_dlv;
  logic [319:0] c9_ack;

  rsp_range_unit u_range_unit (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .c2_valid(seg_c2),
    .c2_seq(issue_seq),
    .c2_length(issue_length),
    .c2_tag(issue_tag),
    .c2_index(issue_index),
    .c2_set_up(seg_set_up),
    .c2_discard(issue_discard),
    .state_word(state_word),
    .range_word(range_word),
    .c9_valid(c9_valid),
    .c9_index(c9_index),
    .c9_write(c9_write),
    .c9_state_word(c9_state_word),
    .c9_range_word(c9_range_word),
    .c9_status(c9_status),
    .c9_dlv(c9_dlv),
    .c9_ack(c9_ack)
  );

  // Output queue and link
  rsp_output_queue u_output_queue (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .c9_valid(c9_valid),
    .c9_dlv(c9_dlv),
    .c9_ack(c9_ack),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_credit(res_credit),
    .result_free(result_free)
  );

endmodule
