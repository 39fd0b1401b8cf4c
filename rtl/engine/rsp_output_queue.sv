// Output queue and two-beat result link
// Results enter one of two entries in their C9 and leave in order as two beats on
// consecutive cycles, the first only under a link credit. A result that finds the queue
// empty and a credit sends its first beat straight from the result register. An entry is
// freed, and its reservation released, when its second beat is sent.
module rsp_output_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // result register
  input  logic         c9_valid,
  input  logic [95:0]  c9_dlv,
  input  logic [319:0] c9_ack,

  // link
  output logic         res_valid,
  output logic         res_first,
  output logic [207:0] res_data,
  input  logic         res_credit,

  // issue
  output logic         result_free
);

  localparam int BEAT = rsp_pkg::BEAT_BITS;

  logic [rsp_pkg::RESULT_BITS-1:0] result;

  assign result = {c9_ack, c9_dlv};

  // Credit port and link credits
  logic       credit_in;
  logic [1:0] credits;
  logic       send_first;
  logic       send_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end
    else begin
      credits <= credits - {1'b0, send_first} + {1'b0, credit_in};
    end
  end

  // Entries
  logic [1:0]                           entry_valid;
  logic [1:0][rsp_pkg::RESULT_BITS-1:0] entry;
  logic                                 write_pointer;
  logic                                 read_pointer;
  logic                                 started;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = c9_valid & (write_pointer == 1'(i));

    rsp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [rsp_pkg::RESULT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= result;
    end

    assign entry[i] = stored;
  end

  // Beat choice. The second beat of a started entry goes first, then the head entry, then
  // a result arriving at an empty queue.
  logic head_waiting;
  logic bypass;

  assign head_waiting = entry_valid[read_pointer] & ~started;
  assign send_second = started;
  assign send_first = ~started & (credits != 2'd0) & (head_waiting | c9_valid);
  assign bypass = ~entry_valid[read_pointer];
  assign result_free = send_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      started <= 1'b0;
    end
    else begin
      for (int i = 0; i < 2; i++) begin
        if (c9_valid && (write_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b1;
        end
        else if (send_second && (read_pointer == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (c9_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (send_second) begin
        read_pointer <= ~read_pointer;
      end
      started <= send_first;
    end
  end

  // Link port
  logic [BEAT-1:0] beat;
  logic            link_clk;

  always_comb begin
    if (send_second) begin
      beat = entry[read_pointer][2*BEAT-1:BEAT];
    end
    else if (bypass) begin
      beat = result[BEAT-1:0];
    end
    else begin
      beat = entry[read_pointer][BEAT-1:0];
    end
  end

  rsp_clock_gate u_link_gate (
    .clk(clk),
    .enable(send_first | send_second),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    res_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
    end
    else begin
      res_valid <= send_first | send_second;
      res_first <= send_first;
    end
  end

endmodule
