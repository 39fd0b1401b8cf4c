// AXI clock from every other core clock pulse
module rsp_clock_divider (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  // The phase register has no reset, so axi_clk keeps running through both resets.
  logic phase_q;

  always_ff @(posedge clk) begin
    phase_q <= axi_phase;
  end

  rsp_clock_gate u_gate (
    .clk(clk),
    .enable(phase_q),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

endmodule
