// Four-state reset check of the engine netlist
`timescale 1ns/1ps

module rsp_engine_xcheck_tb;

  localparam real    PERIOD_NS     = 1.25;
  localparam integer RESET_CYCLES  = 8;
  localparam integer WINDOW_CYCLES = 120;
  localparam integer SEGMENT_CYCLE = 4;
  localparam integer COMMAND_CYCLE = 48;
  localparam integer CREDIT_CYCLE  = 40;
  localparam integer RELEASE_CYCLE = RESET_CYCLES - 1;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          seg_valid = 1'b0;
  reg  [95:0]  seg_data = 96'd0;
  reg          seg_discard = 1'b0;
  reg          cfg_req_valid = 1'b0;
  reg  [2:0]   cfg_req_op = 3'd0;
  reg  [7:0]   cfg_req_index = 8'd0;
  reg  [2:0]   cfg_req_select = 3'd0;
  reg  [55:0]  cfg_req_data = 56'd0;
  reg          res_credit = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  wire         seg_credit;
  wire         cfg_rsp_valid;
  wire         cfg_rsp_found;
  wire [63:0]  cfg_rsp_data;
  wire         res_valid;
  wire         res_first;
  wire [207:0] res_data;
  wire [7:0]   scan_out;

  rsp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_found(cfg_rsp_found),
    .cfg_rsp_data(cfg_rsp_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_credit(res_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Control outputs, in the order of the names below
  localparam integer CONTROLS = 4;
  wire [CONTROLS-1:0] controls = {seg_credit, cfg_rsp_valid, res_valid, res_first};

  function [8*16-1:0] control_name;
    input integer index;
    case (index)
      3: control_name = "seg_credit";
      2: control_name = "cfg_rsp_valid";
      1: control_name = "res_valid";
      default: control_name = "res_first";
    endcase
  endfunction

  integer cycle = 0;
  integer unknown_count = 0;
  integer first_unknown [0:CONTROLS-1];
  integer credit_count = 0;
  integer beat_count = 0;
  reg [1:0] first_flags = 2'b00;
  integer response_count = 0;
  integer data_unknown_bits = 0;
  integer index;
  integer bit_index;
  reg [63:0] counter_value;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
    end
  end

  // Stimulus and sampling on the falling edge, where every output has settled
  always @(negedge clk) begin
    cycle <= cycle + 1;

    // Reset release
    if (cycle == RELEASE_CYCLE) begin
      rst_n <= 1'b1;
    end

    // One segment to local index 5, which is not set up
    seg_valid <= (cycle == RELEASE_CYCLE + SEGMENT_CYCLE);
    if (cycle == RELEASE_CYCLE + SEGMENT_CYCLE) begin
      seg_data <= {8'd0, 24'h0abcde, 5'd0, 8'd5, 3'd0, 16'd100, 32'd1000};
    end

    // Free the result entry as the top would
    res_credit <= (cycle == RELEASE_CYCLE + CREDIT_CYCLE);

    // Segment counter read
    cfg_req_valid <= (cycle == RELEASE_CYCLE + COMMAND_CYCLE);
    if (cycle == RELEASE_CYCLE + COMMAND_CYCLE) begin
      cfg_req_op <= 3'd4;
      cfg_req_select <= 3'd0;
    end

    // Window from the last cycle in reset onwards
    if (cycle >= RELEASE_CYCLE && cycle < RELEASE_CYCLE + WINDOW_CYCLES) begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown_count = unknown_count + 1;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle - RELEASE_CYCLE;
            $display("XCHECK unknown %0s = %b in cycle %0d after release", control_name(index),
                     controls[index], cycle - RELEASE_CYCLE);
          end
        end
      end

      if (seg_credit === 1'b1) begin
        credit_count = credit_count + 1;
      end
      if (res_valid === 1'b1) begin
        if (beat_count < 2) begin
          first_flags[1 - beat_count] = res_first;
        end
        beat_count = beat_count + 1;
        for (bit_index = 0; bit_index < 208; bit_index = bit_index + 1) begin
          if (res_data[bit_index] !== 1'b0 && res_data[bit_index] !== 1'b1) begin
            data_unknown_bits = data_unknown_bits + 1;
          end
        end
      end
      if (cfg_rsp_valid === 1'b1) begin
        response_count = response_count + 1;
        counter_value = cfg_rsp_data;
      end
    end

    if (cycle == RELEASE_CYCLE + WINDOW_CYCLES) begin
      finish_check;
    end
  end

  task finish_check;
    reg failed;
    begin
      failed = (unknown_count != 0);
      $display("XCHECK rsp_engine: %0d cycles checked from the release, %0d unknown samples",
               WINDOW_CYCLES, unknown_count);
      $display("XCHECK rsp_engine: seg_credit pulses %0d, result beats %0d with res_first %b, command responses %0d",
               credit_count, beat_count, first_flags, response_count);
      $display("XCHECK rsp_engine: unknown result data bits %0d, segment counter %h",
               data_unknown_bits, counter_value);

      // The segment and the command must each have been answered once.
      if (credit_count != 1 || beat_count != 2 || first_flags !== 2'b10 || response_count != 1) begin
        $display("XCHECK rsp_engine: handshakes differ from one credit, two result beats and one response");
        failed = 1'b1;
      end

      if (failed) begin
        $display("XCHECK FAIL rsp_engine");
      end else begin
        $display("XCHECK PASS rsp_engine");
      end
      $finish;
    end
  endtask

endmodule
