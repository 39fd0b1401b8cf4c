// Four-state reset check of the top netlist with its engines
`timescale 1ns/1ps

module rsp_top_xcheck_tb;

  localparam real    PERIOD_NS     = 1.25;
  localparam integer RESET_CYCLES  = 8;
  localparam integer WINDOW_CYCLES = 160;
  localparam integer SEGMENT_CYCLE = 8;
  localparam integer READ_CYCLE    = 12;
  localparam integer RELEASE_CYCLE = RESET_CYCLES - 1;
  localparam [31:0]  ID_VALUE      = 32'h5253_5001;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axi_aresetn = 1'b0;
  reg          axi_phase = 1'b1;
  reg          seg_in_valid = 1'b0;
  reg  [95:0]  seg_in_data = 96'd0;
  reg          dlv_out_ready = 1'b1;
  reg          ack_out_ready = 1'b1;
  reg  [7:0]   s_axi_awaddr = 8'd0;
  reg          s_axi_awvalid = 1'b0;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'd0;
  reg          s_axi_wvalid = 1'b0;
  reg          s_axi_bready = 1'b1;
  reg  [7:0]   s_axi_araddr = 8'd0;
  reg          s_axi_arvalid = 1'b0;
  reg          s_axi_rready = 1'b1;
  reg          scan_en = 1'b0;
  reg  [79:0]  scan_in = 80'd0;

  wire         seg_in_ready;
  wire         dlv_out_valid;
  wire [95:0]  dlv_out_data;
  wire         ack_out_valid;
  wire [319:0] ack_out_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  wire [79:0]  scan_out;

  rsp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .axi_phase(axi_phase),
    .seg_in_valid(seg_in_valid),
    .seg_in_ready(seg_in_ready),
    .seg_in_data(seg_in_data),
    .dlv_out_valid(dlv_out_valid),
    .dlv_out_ready(dlv_out_ready),
    .dlv_out_data(dlv_out_data),
    .ack_out_valid(ack_out_valid),
    .ack_out_ready(ack_out_ready),
    .ack_out_data(ack_out_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Control outputs, in the order of the names below
  localparam integer CONTROLS = 8;
  wire [CONTROLS-1:0] controls = {seg_in_ready, dlv_out_valid, ack_out_valid, s_axi_awready,
                                  s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  function [8*16-1:0] control_name;
    input integer index;
    case (index)
      7: control_name = "seg_in_ready";
      6: control_name = "dlv_out_valid";
      5: control_name = "ack_out_valid";
      4: control_name = "s_axi_awready";
      3: control_name = "s_axi_wready";
      2: control_name = "s_axi_bvalid";
      1: control_name = "s_axi_arready";
      default: control_name = "s_axi_rvalid";
    endcase
  endfunction

  // axi_clk rises on the clk edge after a cycle in which axi_phase was sampled high.
  reg phase_sampled = 1'b0;

  always @(posedge clk) begin
    phase_sampled <= axi_phase;
  end

  integer cycle = 0;
  integer unknown_count = 0;
  integer first_unknown [0:CONTROLS-1];
  integer segments_sent = 0;
  integer delivery_count = 0;
  integer ack_count = 0;
  integer reads_accepted = 0;
  integer read_responses = 0;
  integer data_unknown_bits = 0;
  integer index;
  integer bit_index;
  reg        segment_taken = 1'b0;
  reg        read_taken = 1'b0;
  reg [31:0] read_data = 32'd0;
  reg [1:0]  read_response = 2'd0;

  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
    end
  end

  // Stimulus and sampling on the falling edge, where every output has settled. A
  // handshake seen here completes on the next rising edge (for AXI, the next axi_clk edge).
  always @(negedge clk) begin
    cycle <= cycle + 1;
    axi_phase <= ~axi_phase;

    // Both resets released together after 8 clk cycles (4 axi_clk cycles)
    if (cycle == RELEASE_CYCLE) begin
      rst_n <= 1'b1;
      axi_aresetn <= 1'b1;
    end

    // One segment to connection 5, engine 5, which is not set up. Drives change here with
    // blocking assignments, so that a handshake can be judged on the values that the next
    // rising edge will sample.
    if (segment_taken) begin
      seg_in_valid = 1'b0;
      segment_taken = 1'b0;
    end
    if (cycle == RELEASE_CYCLE + SEGMENT_CYCLE) begin
      seg_in_valid = 1'b1;
      seg_in_data = {8'd0, 24'h0abcde, 5'd0, 11'd5, 16'd100, 32'd1000};
    end
    if (seg_in_valid === 1'b1 && seg_in_ready === 1'b1) begin
      segment_taken = 1'b1;
      segments_sent = segments_sent + 1;
    end

    // One read of the ID register
    if (read_taken) begin
      s_axi_arvalid = 1'b0;
      read_taken = 1'b0;
    end
    if (cycle == RELEASE_CYCLE + READ_CYCLE) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 8'h00;
    end
    if (phase_sampled) begin
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        read_taken = 1'b1;
        reads_accepted = reads_accepted + 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        read_responses = read_responses + 1;
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
      end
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

      if (dlv_out_valid === 1'b1 && dlv_out_ready === 1'b1) begin
        delivery_count = delivery_count + 1;
        for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
          if (dlv_out_data[bit_index] !== 1'b0 && dlv_out_data[bit_index] !== 1'b1) begin
            data_unknown_bits = data_unknown_bits + 1;
          end
        end
      end
      if (ack_out_valid === 1'b1 && ack_out_ready === 1'b1) begin
        ack_count = ack_count + 1;
        for (bit_index = 0; bit_index < 320; bit_index = bit_index + 1) begin
          if (ack_out_data[bit_index] !== 1'b0 && ack_out_data[bit_index] !== 1'b1) begin
            data_unknown_bits = data_unknown_bits + 1;
          end
        end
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
      $display("XCHECK rsp_top: %0d cycles checked from the release, %0d unknown samples",
               WINDOW_CYCLES, unknown_count);
      $display("XCHECK rsp_top: segments accepted %0d, delivery descriptors %0d, ACK descriptors %0d",
               segments_sent, delivery_count, ack_count);
      $display("XCHECK rsp_top: reads accepted %0d, read responses %0d, ID %h, RRESP %b",
               reads_accepted, read_responses, read_data, read_response);
      $display("XCHECK rsp_top: unknown descriptor bits %0d", data_unknown_bits);

      // The segment and the read must each have been answered once.
      if (segments_sent != 1 || delivery_count != 1 || ack_count != 1) begin
        $display("XCHECK rsp_top: the segment did not give exactly one descriptor on each port");
        failed = 1'b1;
      end
      if (reads_accepted != 1 || read_responses != 1 || read_data !== ID_VALUE || read_response !== 2'b00) begin
        $display("XCHECK rsp_top: the ID read did not return %h with OKAY", ID_VALUE);
        failed = 1'b1;
      end

      if (failed) begin
        $display("XCHECK FAIL rsp_top");
      end else begin
        $display("XCHECK PASS rsp_top");
      end
      $finish;
    end
  endtask

endmodule
