// We insert one segment into the held ranges of its connection and form the new state and
// range words together with the delivery and ACK descriptors, seven cycles after C2. In C2
// the segment start and every held edge become offsets from rcv_nxt, which keeps all later
// compares 25 bits wide. Each stage bank is loaded once per segment and holds until the next
// segment reaches it at least seven cycles later, so a later stage reads an earlier bank
// directly and selects the state and range words again where it needs them.
module rsp_range_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic        c2_valid,
  input  logic [31:0] c2_seq,
  input  logic [15:0] c2_length,
  input  logic [23:0] c2_tag,
  input  logic [7:0]  c2_index,
  input  logic        c2_set_up,
  input  logic        c2_discard,
  input  logic [63:0] state_word,
  input  logic [rsp_pkg::RANGE_SLOTS-1:0][63:0] range_word,
  output logic        c9_valid,
  output logic [7:0]  c9_index,
  output logic        c9_write,
  output logic [63:0] c9_state_word,
  output logic [rsp_pkg::RANGE_SLOTS-1:0][63:0] c9_range_word,
  output logic [2:0]  c9_status,
  output logic [95:0] c9_dlv,
  output logic [319:0] c9_ack
);

  import rsp_pkg::*;

  localparam int SLOTS = RANGE_SLOTS;
  localparam int SACK_BLOCKS = 4;
  localparam int REPORTED = (SLOTS < SACK_BLOCKS) ? SLOTS : SACK_BLOCKS;

  // Connection state, stable from C2 to C8
  logic [31:0] rcv_nxt;
  logic [23:0] window;
  logic [2:0]  range_count;

  assign rcv_nxt = state_word[31:0];
  assign window = state_word[55:32];
  assign range_count = state_word[58:56];

  // Stage valid
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c7_valid;
  logic c8_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
      c8_valid <= 1'b0;
      c9_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
      c8_valid <= c7_valid;
      c9_valid <= c8_valid;
    end
  end

  // C2 offsets from rcv_nxt
  logic [31:0] start_offset;
  logic [SLOTS-1:0][23:0] left_offset;
  logic [SLOTS-1:0][23:0] right_offset;

  assign start_offset = c2_seq - rcv_nxt;

  // Held edges lie within 2^24 of rcv_nxt, and their 24-bit differences are exact offsets.
  for (genvar i = 0; i < SLOTS; i++) begin : g_edge_offset
    assign left_offset[i] = range_word[i][23:0] - rcv_nxt[23:0];
    assign right_offset[i] = range_word[i][55:32] - rcv_nxt[23:0];
  end

  logic                   c3_clk;
  logic [31:0]            c3_start_offset;
  logic [SLOTS-1:0][23:0] c3_left_offset;
  logic [SLOTS-1:0][23:0] c3_right_offset;
  logic [15:0]            c3_length;
  logic [23:0]            c3_tag;
  logic [7:0]             c3_index;
  logic                   c3_set_up;
  logic                   c3_discard;

  rsp_clock_gate u_c3_gate (
    .clk(clk),
    .enable(c2_valid),
    .test_enable(test_enable),
    .gated_clk(c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_start_offset <= start_offset;
    c3_left_offset <= left_offset;
    c3_right_offset <= right_offset;
    c3_length <= c2_length;
    c3_tag <= c2_tag;
    c3_index <= c2_index;
    c3_set_up <= c2_set_up;
    c3_discard <= c2_discard;
  end

  // C3 segment end and trimmed start
  logic [31:0]      end_offset;
  logic             no_new_bytes;
  logic             end_beyond;
  logic             start_beyond;
  logic             start_at_front;
  logic [23:0]      trim_start;
  logic [SLOTS-1:0] reaches_start;
  logic [SLOTS-1:0] covers_start;

  assign end_offset = c3_start_offset + {16'd0, c3_length};
  assign no_new_bytes = (c3_length == 16'd0) | end_offset[31] | (end_offset == 32'd0);
  // A negative end also sets end_beyond, but no_new_bytes then decides the outcome.
  assign end_beyond = |end_offset[30:24];
  assign start_at_front = c3_start_offset[31] | (c3_start_offset == 32'd0);
  assign start_beyond = !c3_start_offset[31] & (|c3_start_offset[30:24]);

  // C5 and C7 reuse the trimmed start because it reads only the held C3 bank. A start of
  // 2^24 or more leaves wrong low bits here, which is harmless because the window drops it.
  assign trim_start = c3_start_offset[31] ? 24'd0 : c3_start_offset[23:0];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      reaches_start[i] = c3_right_offset[i] >= trim_start;
      covers_start[i] = c3_left_offset[i] <= trim_start;
    end
  end

  logic             c4_clk;
  logic             c4_no_new_bytes;
  logic             c4_end_beyond;
  logic [23:0]      c4_end_offset;
  logic             c4_start_beyond;
  logic             c4_start_at_front;
  logic [SLOTS-1:0] c4_reaches_start;
  logic [SLOTS-1:0] c4_covers_start;

  rsp_clock_gate u_c4_gate (
    .clk(clk),
    .enable(c3_valid),
    .test_enable(test_enable),
    .gated_clk(c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_no_new_bytes <= no_new_bytes;
    c4_end_beyond <= end_beyond;
    c4_end_offset <= end_offset[23:0];
    c4_start_beyond <= start_beyond;
    c4_start_at_front <= start_at_front;
    c4_reaches_start <= reaches_start;
    c4_covers_start <= covers_start;
  end

  // C4 trimmed end
  logic [23:0] trim_end;

  assign trim_end = (c4_end_beyond | (c4_end_offset >= window)) ? window : c4_end_offset;

  logic        c5_clk;
  logic [23:0] c5_trim_end;

  rsp_clock_gate u_c5_gate (
    .clk(clk),
    .enable(c4_valid),
    .test_enable(test_enable),
    .gated_clk(c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    c5_trim_end <= trim_end;
  end

  // C5 compares against the trimmed end
  logic [SLOTS-1:0] reaches_end;
  logic [SLOTS-1:0] covers_end;
  logic             outside_window;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      reaches_end[i] = c3_left_offset[i] <= c5_trim_end;
      covers_end[i] = c3_right_offset[i] >= c5_trim_end;
    end
  end

  assign outside_window = c4_start_beyond | (c5_trim_end <= trim_start);

  // These flags load in every cycle without an enable because only C6 reads them.
  logic [SLOTS-1:0] c6_reaches_end;
  logic [SLOTS-1:0] c6_covers_end;
  logic             c6_outside_window;

  always_ff @(posedge clk) begin
    c6_reaches_end <= reaches_end;
    c6_covers_end <= covers_end;
    c6_outside_window <= outside_window;
  end

  // C6 touched ranges and outcome
  logic [SLOTS-1:0] in_use;
  logic [SLOTS-1:0] touched;
  logic [SLOTS-1:0] extends_left;
  logic [SLOTS-1:0] extends_right;
  logic [SLOTS-1:0] kept;
  logic             covered;
  logic             any_touched;
  logic             slots_full;
  logic             no_connection;
  logic             accepted;
  logic             fills_front;
  logic             inserts;
  logic [2:0]       status;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      in_use[i] = range_count > 3'(i);
      touched[i] = in_use[i] & c6_reaches_end[i] & c4_reaches_start[i];
      extends_left[i] = touched[i] & c4_covers_start[i];
      extends_right[i] = touched[i] & c6_covers_end[i];
    end
  end

  assign covered = |(in_use & c4_covers_start & c6_covers_end);
  assign any_touched = |touched;
  assign slots_full = range_count == 3'(SLOTS);
  assign no_connection = c3_discard | !c3_set_up;
  assign accepted = !no_connection & !c4_no_new_bytes & !c6_outside_window;
  assign fills_front = accepted & c4_start_at_front;
  assign inserts = accepted & !c4_start_at_front & (any_touched | !slots_full);

  // Ranges left after the merge
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      kept[i] = in_use[i] & !no_connection & !((fills_front | inserts) & touched[i]);
    end
  end

  // A discard mark wins over a clear set-up bit, because a teardown clears the bit of the
  // segments that it discards.
  always_comb begin
    if (c3_discard) begin
      status = STATUS_DROP_DISCARDED;
    end else if (!c3_set_up) begin
      status = STATUS_DROP_NOT_SET_UP;
    end else if (c4_no_new_bytes) begin
      status = STATUS_DUPLICATE;
    end else if (c6_outside_window) begin
      status = STATUS_DROP_WINDOW;
    end else if (c4_start_at_front) begin
      status = STATUS_IN_ORDER;
    end else if (!any_touched & slots_full) begin
      status = STATUS_DROP_RANGE_FULL;
    end else if (covered) begin
      status = STATUS_DUPLICATE;
    end else begin
      status = STATUS_HELD;
    end
  end

  logic             c7_clk;
  logic [2:0]       c7_status;
  logic             c7_no_connection;
  logic             c7_fills_front;
  logic             c7_inserts;
  logic [SLOTS-1:0] c7_kept;
  logic [SLOTS-1:0] c7_extends_left;
  logic [SLOTS-1:0] c7_extends_right;

  rsp_clock_gate u_c7_gate (
    .clk(clk),
    .enable(c6_valid),
    .test_enable(test_enable),
    .gated_clk(c7_clk)
  );

  always_ff @(posedge c7_clk) begin
    c7_status <= status;
    c7_no_connection <= no_connection;
    c7_fills_front <= fills_front;
    c7_inserts <= inserts;
    c7_kept <= kept;
    c7_extends_left <= extends_left;
    c7_extends_right <= extends_right;
  end

  // C7 compaction and merged interval
  logic [SLOTS-1:0][2:0]       slot_position;
  logic [SLOTS-1:0][SLOTS-1:0] slot_select;
  logic [2:0]                  new_count;
  logic [23:0]                 merged_left;
  logic [23:0]                 merged_right;

  function automatic logic [2:0] kept_below(input logic [SLOTS-1:0] flags, input int limit);
    logic [2:0] total;
    total = 3'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (j < limit) begin
        total = total + {2'd0, flags[j]};
      end
    end
    return total;
  endfunction

  // New slot of every kept range
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_position
    assign slot_position[i] = {2'd0, c7_inserts} + kept_below(c7_kept, i);
  end

  assign new_count = {2'd0, c7_inserts} + kept_below(c7_kept, SLOTS);

  // New slot k only takes old slot k - 1 or above, and the other selects are tied low.
  for (genvar k = 0; k < SLOTS; k++) begin : g_new_slot
    for (genvar i = 0; i < SLOTS; i++) begin : g_old_slot
      if (i + 1 >= k) begin : g_select
        assign slot_select[k][i] = c7_kept[i] & (slot_position[i] == 3'(k));
      end else begin : g_tie
        assign slot_select[k][i] = 1'b0;
      end
    end
  end

  // Each end of the segment lies in at most one touched range, which makes both merged
  // edges one-hot picks.
  always_comb begin
    merged_left = (c7_extends_left == '0) ? trim_start : 24'd0;
    merged_right = (c7_extends_right == '0) ? c5_trim_end : 24'd0;
    for (int i = 0; i < SLOTS; i++) begin
      merged_left = merged_left | ({24{c7_extends_left[i]}} & c3_left_offset[i]);
      merged_right = merged_right | ({24{c7_extends_right[i]}} & c3_right_offset[i]);
    end
  end

  logic                        c8_clk;
  logic [SLOTS-1:0][SLOTS-1:0] c8_slot_select;
  logic [2:0]                  c8_new_count;
  logic [23:0]                 c8_merged_left;
  logic [23:0]                 c8_merged_right;

  rsp_clock_gate u_c8_gate (
    .clk(clk),
    .enable(c7_valid),
    .test_enable(test_enable),
    .gated_clk(c8_clk)
  );

  always_ff @(posedge c8_clk) begin
    c8_slot_select <= slot_select;
    c8_new_count <= new_count;
    c8_merged_left <= merged_left;
    c8_merged_right <= merged_right;
  end

  // C8 absolute edges, new state and descriptors
  logic [31:0]            merged_left_edge;
  logic [31:0]            merged_right_edge;
  logic [31:0]            next_rcv_nxt;
  logic [SLOTS-1:0][63:0] next_range_word;

  assign merged_left_edge = rcv_nxt + {8'd0, c8_merged_left};
  assign merged_right_edge = rcv_nxt + {8'd0, c8_merged_right};
  assign next_rcv_nxt = c7_fills_front ? merged_right_edge : rcv_nxt;

  // Slots at or beyond the new count select nothing and are written as zero.
  for (genvar k = 0; k < SLOTS; k++) begin : g_next_range
    logic [63:0] gathered;

    always_comb begin
      gathered = 64'd0;
      for (int i = 0; i < SLOTS; i++) begin
        gathered = gathered | ({64{c8_slot_select[k][i]}} & range_word[i]);
      end
    end

    if (k == 0) begin : g_merged
      assign next_range_word[k] = c7_inserts ? {merged_right_edge, merged_left_edge} : gathered;
    end else begin : g_kept
      assign next_range_word[k] = gathered;
    end
  end

  logic        c9_clk;
  logic [31:0] c9_rcv_nxt;
  logic [23:0] c9_window;
  logic [2:0]  c9_count;
  logic [2:0]  c9_sack_count;
  logic        c9_no_connection;
  logic [31:0] c9_delivery_start;
  logic [23:0] c9_delivery_length;

  rsp_clock_gate u_c9_gate (
    .clk(clk),
    .enable(c8_valid),
    .test_enable(test_enable),
    .gated_clk(c9_clk)
  );

  always_ff @(posedge c9_clk) begin
    c9_status <= c7_status;
    c9_write <= !c7_no_connection;
    c9_range_word <= next_range_word;
    c9_rcv_nxt <= c7_no_connection ? 32'd0 : next_rcv_nxt;
    c9_window <= c7_no_connection ? 24'd0 : window;
    c9_count <= c8_new_count;
    c9_no_connection <= c7_no_connection;
    c9_delivery_start <= c7_no_connection ? 32'd0 : rcv_nxt;
    c9_delivery_length <= c7_fills_front ? c8_merged_right : 24'd0;
  end

  // The ACK reports at most four ranges
  if (SLOTS > SACK_BLOCKS) begin : g_sack_limit
    logic [2:0] sack_count;

    always_ff @(posedge c9_clk) begin
      sack_count <= (c8_new_count > 3'(SACK_BLOCKS)) ? 3'(SACK_BLOCKS) : c8_new_count;
    end

    assign c9_sack_count = sack_count;
  end else begin : g_sack_all
    assign c9_sack_count = c9_count;
  end

  // Result
  assign c9_index = c3_index;
  assign c9_state_word = {5'd0, c9_count, c9_window, c9_rcv_nxt};
  assign c9_dlv = {
    c3_tag, 2'b00, c9_status, c3_index, 3'b000, c9_delivery_length, c9_delivery_start
  };

  logic [255:0] sack_blocks;

  always_comb begin
    sack_blocks = 256'd0;
    for (int k = 0; k < REPORTED; k++) begin
      sack_blocks[64*k +: 64] = c9_range_word[k];
    end
  end

  assign c9_ack = {
    1'b0, c9_no_connection, c9_sack_count, c3_index, 3'b000, c9_window[23:8], c9_rcv_nxt,
    sack_blocks
  };

endmodule
