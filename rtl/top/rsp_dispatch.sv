// Segment dispatcher
//
// Segments enter a two-entry skid buffer whose ready comes from a register. The head moves
// to the launch register when the engine it names (conn[2:0]) holds one of its 8 credits,
// and the launch register drives every engine with one valid bit per engine. When the
// bridge passes a setup or teardown on, the skid entries of that connection are marked as
// discarded, and the mark travels with them into the launch register and the engine.
module rsp_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_ready,

  // Segment input
  input  logic        seg_in_valid,
  output logic        seg_in_ready,
  input  logic [95:0] seg_in_data,

  // Discard marks from the bridge
  input  logic        mark_valid,
  input  logic [10:0] mark_conn,

  // Engines
  output logic [7:0]  seg_valid,
  output logic [95:0] seg_data,
  output logic        seg_discard,
  input  logic [7:0]  seg_credit
);

  // Entries keep tag, conn, length and seq, and drop the reserved bits
  localparam int ENTRY_BITS = 83;
  localparam logic [3:0] CREDITS = 4'd8;

  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head_data;
  logic [ENTRY_BITS-1:0] tail_data;
  logic [ENTRY_BITS-1:0] launch_data;
  logic                  launch_discard;
  logic                  head_valid;
  logic                  tail_valid;
  logic                  head_discard;
  logic                  tail_discard;

  logic [7:0][3:0] credit;
  logic [7:0]      credit_return;
  logic [7:0]      has_credit;
  logic [7:0]      launch_select;
  logic [2:0]      head_engine;

  logic push;
  logic pop;
  logic head_load;
  logic tail_load;
  logic head_valid_next;
  logic tail_valid_next;
  logic head_hit;
  logic tail_hit;
  logic head_clk;
  logic tail_clk;
  logic launch_clk;

  assign incoming = {seg_in_data[87:64], seg_in_data[58:0]};
  assign head_engine = head_data[50:48];

  // Credits
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      has_credit[e] = credit[e] != 4'd0;
    end
  end

  assign pop = head_valid & has_credit[head_engine];

  always_comb begin
    launch_select = '0;
    launch_select[head_engine] = pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= seg_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        credit[e] <= CREDITS;
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        credit[e] <= credit[e] + {3'd0, credit_return[e]} - {3'd0, launch_select[e]};
      end
    end
  end

  // Skid buffer control
  assign push = seg_in_valid & seg_in_ready;
  assign head_load = (pop | !head_valid) & (tail_valid | push);
  assign tail_load = push & head_valid & (tail_valid | !pop);
  assign head_valid_next = tail_valid | push | (head_valid & !pop);
  assign tail_valid_next = tail_load | (tail_valid & !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      seg_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      seg_in_ready <= core_ready & !tail_valid_next;
    end
  end

  // Skid buffer data
  rsp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  rsp_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(test_enable),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= incoming;
  end

  // Discard marks
  // A segment arriving in the mark cycle was accepted after the command was written, so it
  // may go either way and is left unmarked.
  assign head_hit = mark_valid & (head_data[58:48] == mark_conn);
  assign tail_hit = mark_valid & (tail_data[58:48] == mark_conn);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_discard <= tail_valid & (tail_discard | tail_hit);
    end else begin
      head_discard <= head_discard | head_hit;
    end
    if (tail_load) begin
      tail_discard <= 1'b0;
    end else begin
      tail_discard <= tail_discard | tail_hit;
    end
  end

  // Launch register
  rsp_clock_gate u_launch_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(test_enable),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data <= head_data;
    launch_discard <= head_discard | head_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= '0;
    end else begin
      seg_valid <= launch_select;
    end
  end

  assign seg_data = {8'd0, launch_data[82:59], 5'd0, launch_data[58:0]};
  assign seg_discard = launch_discard;

endmodule
