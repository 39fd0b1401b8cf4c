// Ingress queue of segment descriptors with discard marks
// A segment from the port register waits in an eight-entry FIFO, or goes straight to issue
// when the FIFO is empty. A setup or teardown marks every waiting segment of its index as
// discarded, and the head offered to issue carries that mark in the same cycle.
module rsp_ingress_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_enable,

  // segment port
  input  logic        seg_valid,
  input  logic [95:0] seg_data,
  input  logic        seg_discard,

  // marks from setup and teardown
  input  logic        mark_valid,
  input  logic [7:0]  mark_index,

  // head toward issue
  output logic        head_valid,
  output logic [31:0] head_seq,
  output logic [15:0] head_length,
  output logic [23:0] head_tag,
  output logic [7:0]  head_index,
  output logic        head_discard,
  input  logic        pop
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [23:0] tag;
    logic [7:0]  index;
    logic [15:0] length;
    logic [31:0] seq;
  } segment_t;

  // Port register
  logic     input_valid;
  logic     input_discard;
  segment_t input_entry;
  logic     input_clk;

  rsp_clock_gate u_input_gate (
    .clk(clk),
    .enable(seg_valid),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry.seq <= seg_data[31:0];
    input_entry.length <= seg_data[47:32];
    input_entry.index <= seg_data[58:51];
    input_entry.tag <= seg_data[87:64];
    input_discard <= seg_discard;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= seg_valid;
    end
  end

  // FIFO state
  segment_t         entry [DEPTH];
  logic [DEPTH-1:0] entry_discard;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic             fifo_empty;
  logic             push;
  logic             take;

  assign fifo_empty = (count == 4'd0);
  assign push = input_valid & ~(pop & fifo_empty);
  assign take = pop & ~fifo_empty;

  // Discard marks
  logic             input_marked;
  logic [DEPTH-1:0] entry_marked;

  assign input_marked = input_discard | (mark_valid & (input_entry.index == mark_index));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_marked[i] = entry_discard[i] | (mark_valid & (entry[i].index == mark_index));
    end
  end

  // Entry banks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push & (write_pointer == 3'(i));

    rsp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    segment_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= input_entry;
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_discard[i] <= input_marked;
      end
      else begin
        entry_discard[i] <= entry_marked[i];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, take};
    end
  end

  // Head, with bypass of an empty FIFO
  segment_t head_entry;

  always_comb begin
    if (fifo_empty) begin
      head_valid = input_valid;
      head_entry = input_entry;
      head_discard = input_marked;
    end
    else begin
      head_valid = 1'b1;
      head_entry = entry[read_pointer];
      head_discard = entry_marked[read_pointer];
    end
  end

  assign head_seq = head_entry.seq;
  assign head_length = head_entry.length;
  assign head_tag = head_entry.tag;
  assign head_index = head_entry.index;

endmodule
