// Reference of the reassembly rules and descriptor layouts for the testbenches
package rsp_ref_pkg;

  typedef struct {
    bit        set_up;
    bit [31:0] rcv_nxt;
    bit [23:0] window;
    int        count;
    bit [31:0] left  [5];
    bit [31:0] right [5];
  } conn_t;

  localparam int REF_SACK_BLOCKS = 4;

  // Position as a signed offset from rcv_nxt
  function automatic longint ref_offset(input bit [31:0] position, input bit [31:0] base);
    bit [31:0] difference;
    difference = position - base;
    return longint'($signed(difference));
  endfunction

  // Applies one segment to c (unchanged for drops), returns both descriptors
  // with conn filled from seg[58:48]; discarded=1 gives status 6.
  function automatic void ref_segment(ref conn_t c, input bit [95:0] seg, input bit discarded,
                                      input int range_slots, output bit [95:0] dlv, output bit [319:0] ack);
    bit [31:0] seq;
    bit [15:0] length;
    bit [10:0] conn;
    bit [23:0] tag;
    bit [2:0]  status;
    bit [31:0] start;
    longint    moved;
    longint    so;
    longint    eo;
    longint    a;
    longint    b;
    longint    edge_left  [5];
    longint    edge_right [5];
    bit        touched [5];
    bit        any_touched;
    bit        covered;
    longint    merged_left;
    longint    merged_right;
    bit [31:0] kept_left  [5];
    bit [31:0] kept_right [5];
    int        kept;
    int        blocks;

    seq = seg[31:0];
    length = seg[47:32];
    conn = seg[58:48];
    tag = seg[87:64];
    dlv = '0;
    ack = '0;
    dlv[66:56] = conn;
    dlv[95:72] = tag;
    ack[314:304] = conn;

    // Connection not usable
    if (discarded || !c.set_up) begin
      dlv[69:67] = discarded ? 3'd6 : 3'd5;
      ack[318] = 1'b1;
      return;
    end

    start = c.rcv_nxt;
    moved = 0;
    so = ref_offset(seq, c.rcv_nxt);
    eo = so + longint'(length);

    if (length == 0 || eo <= 0) begin
      status = 3'd2;
    end
    else begin
      a = (so > 0) ? so : 0;
      b = (eo < longint'(c.window)) ? eo : longint'(c.window);
      if (b <= a) begin
        status = 3'd4;
      end
      else begin
        // Touched ranges and the merged interval
        any_touched = 1'b0;
        covered = 1'b0;
        merged_left = a;
        merged_right = b;
        for (int i = 0; i < c.count; i++) begin
          edge_left[i] = ref_offset(c.left[i], c.rcv_nxt);
          edge_right[i] = ref_offset(c.right[i], c.rcv_nxt);
          touched[i] = (edge_left[i] <= b) && (edge_right[i] >= a);
          if (touched[i]) begin
            any_touched = 1'b1;
            if (edge_left[i] <= a && b <= edge_right[i]) covered = 1'b1;
            if (edge_left[i] < merged_left) merged_left = edge_left[i];
            if (edge_right[i] > merged_right) merged_right = edge_right[i];
          end
        end

        // Untouched ranges in their old order
        kept = 0;
        for (int i = 0; i < c.count; i++) begin
          if (!touched[i]) begin
            kept_left[kept] = c.left[i];
            kept_right[kept] = c.right[i];
            kept++;
          end
        end

        if (a == 0) begin
          status = 3'd0;
          moved = merged_right;
          c.rcv_nxt = c.rcv_nxt + 32'(merged_right);
          for (int i = 0; i < kept; i++) begin
            c.left[i] = kept_left[i];
            c.right[i] = kept_right[i];
          end
          c.count = kept;
        end
        else if (!any_touched && c.count >= range_slots) begin
          status = 3'd3;
        end
        else begin
          status = covered ? 3'd2 : 3'd1;
          c.left[0] = c.rcv_nxt + 32'(merged_left);
          c.right[0] = c.rcv_nxt + 32'(merged_right);
          for (int i = 0; i < kept; i++) begin
            c.left[i + 1] = kept_left[i];
            c.right[i + 1] = kept_right[i];
          end
          c.count = kept + 1;
        end
      end
    end

    // Descriptors
    dlv[31:0] = start;
    dlv[55:32] = 24'(moved);
    dlv[69:67] = status;
    blocks = (c.count < REF_SACK_BLOCKS) ? c.count : REF_SACK_BLOCKS;
    for (int i = 0; i < blocks; i++) begin
      ack[64 * i +: 32] = c.left[i];
      ack[64 * i + 32 +: 32] = c.right[i];
    end
    ack[287:256] = c.rcv_nxt;
    ack[303:288] = c.window[23:8];
    ack[317:315] = 3'(blocks);
  endfunction

  function automatic void ref_setup(ref conn_t c, input bit [31:0] rcv_nxt, input bit [23:0] window);
    c.set_up = 1'b1;
    c.rcv_nxt = rcv_nxt;
    c.window = window;
    c.count = 0;
    for (int i = 0; i < 5; i++) begin
      c.left[i] = '0;
      c.right[i] = '0;
    end
  endfunction

  function automatic void ref_teardown(ref conn_t c);
    c.set_up = 1'b0;
    c.count = 0;
  endfunction

  function automatic bit [63:0] ref_read_state(const ref conn_t c, input int select, input int range_slots);
    if (!c.set_up) return '0;
    if (select == 0) return {5'd0, 3'(c.count), c.window, c.rcv_nxt};
    if (select <= range_slots && select - 1 < c.count) return {c.right[select - 1], c.left[select - 1]};
    return '0;
  endfunction

endpackage
