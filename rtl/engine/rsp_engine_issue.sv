// Issue control for segments and commands
// A segment issues at least 8 cycles after the previous one and only while an output-queue
// entry is free of reservations, and it reserves one. A command issues at least 7 cycles
// after the last segment, never in the cycle in which that segment's result may be written,
// and never against a segment, which always has priority. Decisions are made one cycle
// ahead of C0, so the issue register and the command pulse are flops.
module rsp_engine_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // ingress queue head
  input  logic        head_valid,
  input  logic [31:0] head_seq,
  input  logic [15:0] head_length,
  input  logic [23:0] head_tag,
  input  logic [7:0]  head_index,
  input  logic        head_discard,
  output logic        pop,
  output logic        seg_credit,

  // command register
  input  logic        cmd_request,
  output logic        cmd_issue,

  // output queue
  input  logic        result_free,

  // set-up bit of the last segment, from its C1
  input  logic        last_set_up,

  // issue register and stage pulses
  output logic [31:0] issue_seq,
  output logic [15:0] issue_length,
  output logic [23:0] issue_tag,
  output logic [7:0]  issue_index,
  output logic        issue_discard,
  output logic        seg_c0,
  output logic        seg_c1,
  output logic        seg_c2,
  output logic        cmd_c0,
  output logic        cmd_c1,
  output logic        cmd_c2,
  output logic        last_in_flight
);

  // Cycles since the last segment C0, saturating
  logic [3:0] segment_age;
  logic [1:0] reserved;
  logic       seg_issue;
  logic       write_due;

  assign seg_issue = head_valid & (segment_age >= 4'd7) & (reserved != 2'd2);

  // The last segment writes in its C9 unless it is dropped as not set up or discarded.
  assign write_due = (segment_age == 4'd8) & last_set_up & ~issue_discard;
  assign cmd_issue = cmd_request & (segment_age >= 4'd6) & ~write_due & ~seg_issue;

  assign pop = seg_issue;
  assign last_in_flight = (segment_age <= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_age <= 4'd15;
    end
    else if (seg_issue) begin
      segment_age <= 4'd0;
    end
    else if (segment_age != 4'd15) begin
      segment_age <= segment_age + 4'd1;
    end
  end

  // Output-queue reservations, released when an entry's second beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
    end
    else begin
      reserved <= reserved + {1'b0, seg_issue} - {1'b0, result_free};
    end
  end

  // Issue register
  logic issue_clk;

  rsp_clock_gate u_issue_gate (
    .clk(clk),
    .enable(seg_issue),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_seq <= head_seq;
    issue_length <= head_length;
    issue_tag <= head_tag;
    issue_index <= head_index;
    issue_discard <= head_discard;
  end

  // Stage pulses and credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_c0 <= 1'b0;
      seg_c1 <= 1'b0;
      seg_c2 <= 1'b0;
      cmd_c0 <= 1'b0;
      cmd_c1 <= 1'b0;
      cmd_c2 <= 1'b0;
      seg_credit <= 1'b0;
    end
    else begin
      seg_c0 <= seg_issue;
      seg_c1 <= seg_c0;
      seg_c2 <= seg_c1;
      cmd_c0 <= cmd_issue;
      cmd_c1 <= cmd_c0;
      cmd_c2 <= cmd_c1;
      seg_credit <= seg_issue;
    end
  end

endmodule
