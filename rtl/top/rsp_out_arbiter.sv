// Result buffers and output arbitration
//
// Each engine owns two result entries here, written beat by beat from the far-end
// registers of its result link and used in turn. Every output port has its own
// round-robin arbiter and takes an engine's entries oldest first, and the engine number is
// filled into conn[2:0] on the way to the output register. An entry is freed, and its link
// credit returned, once both of its descriptors have been taken.
module rsp_out_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Engine results
  input  logic [7:0]          res_valid,
  input  logic [7:0]          res_first,
  input  logic [7:0][207:0]   res_data,
  output logic [7:0]          res_credit,

  // Delivery output
  output logic                dlv_out_valid,
  input  logic                dlv_out_ready,
  output logic [95:0]         dlv_out_data,

  // ACK output
  output logic                ack_out_valid,
  input  logic                ack_out_ready,
  output logic [319:0]        ack_out_data
);

  // Stored beats leave out conn[2:0] and the reserved bits, which are known here
  localparam int LOWER_BITS = 203;
  localparam int UPPER_BITS = 204;
  localparam int DLV_PART_BITS = 91;
  localparam int ACK_PART_BITS = 316;

  logic [7:0]                    dlv_request;
  logic [7:0]                    ack_request;
  logic [7:0][DLV_PART_BITS-1:0] dlv_candidate;
  logic [7:0][ACK_PART_BITS-1:0] ack_candidate;
  logic [7:0]                    dlv_grant;
  logic [7:0]                    ack_grant;
  logic [7:0]                    dlv_mask;
  logic [7:0]                    ack_mask;
  logic                          dlv_load;
  logic                          ack_load;
  logic                          dlv_take;
  logic                          ack_take;

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] masked;
    masked = request & mask;
    return lowest_one((masked != 8'd0) ? masked : request);
  endfunction

  function automatic logic [7:0] above(input logic [7:0] onehot);
    return ~(onehot | (onehot - 8'd1));
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < 8; e++) begin
      if (onehot[e]) begin
        index = index | 3'(e);
      end
    end
    return index;
  endfunction

  assign dlv_load = !dlv_out_valid | dlv_out_ready;
  assign ack_load = !ack_out_valid | ack_out_ready;
  assign dlv_take = dlv_load & (dlv_request != 8'd0);
  assign ack_take = ack_load & (ack_request != 8'd0);

  // Result entries, per engine
  for (genvar e = 0; e < 8; e++) begin : g_engine
    logic                      beat_valid;
    logic                      beat_first;
    logic [207:0]              beat_data;
    logic                      beat_clk;
    logic [1:0][LOWER_BITS-1:0] entry_lower;
    logic [1:0][UPPER_BITS-1:0] entry_upper;
    logic [1:0]                lower_write;
    logic [1:0]                upper_write;
    logic [1:0]                dlv_pending;
    logic [1:0]                ack_pending;
    logic [1:0]                occupied;
    logic [1:0]                free;
    logic                      write_pointer;
    logic                      dlv_pointer;
    logic                      ack_pointer;
    logic                      dlv_taken;
    logic                      ack_taken;
    logic [DLV_PART_BITS-1:0]  dlv_lower;
    logic [LOWER_BITS-DLV_PART_BITS-1:0] ack_lower;
    logic [UPPER_BITS-1:0]     ack_upper;

    // Far-end register of the link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= res_valid[e];
      end
    end

    rsp_clock_gate u_beat_gate (
      .clk(clk),
      .enable(res_valid[e]),
      .test_enable(test_enable),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_first <= res_first[e];
      beat_data <= res_data[e];
    end

    // Entry storage
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic                  lower_clk;
      logic                  upper_clk;
      logic [LOWER_BITS-1:0] lower;
      logic [UPPER_BITS-1:0] upper;

      assign lower_write[k] = beat_valid & beat_first & (write_pointer == 1'(k));
      assign upper_write[k] = beat_valid & !beat_first & (write_pointer == 1'(k));

      rsp_clock_gate u_lower_gate (
        .clk(clk),
        .enable(lower_write[k]),
        .test_enable(test_enable),
        .gated_clk(lower_clk)
      );

      rsp_clock_gate u_upper_gate (
        .clk(clk),
        .enable(upper_write[k]),
        .test_enable(test_enable),
        .gated_clk(upper_clk)
      );

      always_ff @(posedge lower_clk) begin
        lower <= {beat_data[207:72], beat_data[69:59], beat_data[55:0]};
      end

      always_ff @(posedge upper_clk) begin
        upper <= {beat_data[206:195], beat_data[191:0]};
      end

      assign entry_lower[k] = lower;
      assign entry_upper[k] = upper;
    end

    // Entry state
    // Each port takes the entries in the order they were written, so any pending entry is
    // the one at the port's pointer. The request skips the pointer, which has a large fanout.
    assign dlv_request[e] = dlv_pending != 2'd0;
    assign ack_request[e] = ack_pending != 2'd0;
    assign dlv_lower = dlv_pointer ? entry_lower[1][DLV_PART_BITS-1:0] : entry_lower[0][DLV_PART_BITS-1:0];
    assign ack_lower = ack_pointer ? entry_lower[1][LOWER_BITS-1:DLV_PART_BITS] : entry_lower[0][LOWER_BITS-1:DLV_PART_BITS];
    assign ack_upper = ack_pointer ? entry_upper[1] : entry_upper[0];
    assign dlv_candidate[e] = dlv_lower;
    assign ack_candidate[e] = {ack_upper, ack_lower};
    assign dlv_taken = dlv_take & dlv_grant[e];
    assign ack_taken = ack_take & ack_grant[e];
    assign free = occupied & ~dlv_pending & ~ack_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dlv_pending <= '0;
        ack_pending <= '0;
        occupied <= '0;
        write_pointer <= 1'b0;
        dlv_pointer <= 1'b0;
        ack_pointer <= 1'b0;
        res_credit[e] <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          if (upper_write[k]) begin
            dlv_pending[k] <= 1'b1;
            ack_pending[k] <= 1'b1;
            occupied[k] <= 1'b1;
          end else begin
            if (dlv_taken && dlv_pointer == 1'(k)) begin
              dlv_pending[k] <= 1'b0;
            end
            if (ack_taken && ack_pointer == 1'(k)) begin
              ack_pending[k] <= 1'b0;
            end
            if (free[k]) begin
              occupied[k] <= 1'b0;
            end
          end
        end
        if (upper_write != 2'd0) begin
          write_pointer <= !write_pointer;
        end
        if (dlv_taken) begin
          dlv_pointer <= !dlv_pointer;
        end
        if (ack_taken) begin
          ack_pointer <= !ack_pointer;
        end
        // Entries drain in order on both ports, so at most one is freed in a cycle.
        res_credit[e] <= free != 2'd0;
      end
    end
  end

  // Round-robin arbiters
  assign dlv_grant = round_robin(dlv_request, dlv_mask);
  assign ack_grant = round_robin(ack_request, ack_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_mask <= '1;
      ack_mask <= '1;
    end else begin
      if (dlv_take) begin
        dlv_mask <= above(dlv_grant);
      end
      if (ack_take) begin
        ack_mask <= above(ack_grant);
      end
    end
  end

  // Output registers
  logic [DLV_PART_BITS-1:0] dlv_selected;
  logic [ACK_PART_BITS-1:0] ack_selected;
  logic [93:0]              dlv_register;
  logic [318:0]             ack_register;
  logic                     dlv_clk;
  logic                     ack_clk;

  always_comb begin
    dlv_selected = '0;
    ack_selected = '0;
    for (int e = 0; e < 8; e++) begin
      dlv_selected = dlv_selected | (dlv_candidate[e] & {DLV_PART_BITS{dlv_grant[e]}});
      ack_selected = ack_selected | (ack_candidate[e] & {ACK_PART_BITS{ack_grant[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlv_out_valid <= 1'b0;
      ack_out_valid <= 1'b0;
    end else begin
      if (dlv_load) begin
        dlv_out_valid <= dlv_request != 8'd0;
      end
      if (ack_load) begin
        ack_out_valid <= ack_request != 8'd0;
      end
    end
  end

  rsp_clock_gate u_dlv_gate (
    .clk(clk),
    .enable(dlv_take),
    .test_enable(test_enable),
    .gated_clk(dlv_clk)
  );

  rsp_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_take),
    .test_enable(test_enable),
    .gated_clk(ack_clk)
  );

  always_ff @(posedge dlv_clk) begin
    dlv_register <= {dlv_selected[90:56], encode(dlv_grant), dlv_selected[55:0]};
  end

  always_ff @(posedge ack_clk) begin
    ack_register <= {ack_selected[315:304], encode(ack_grant), ack_selected[303:0]};
  end

  assign dlv_out_data = {dlv_register[93:70], 2'b00, dlv_register[69:0]};
  assign ack_out_data = {1'b0, ack_register};

endmodule
