// Simulation model of fakeram_256x64 with plain overwrite on write
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // The kit's model ORs a write into the old word. The macro overwrites, so this model
  // does too, and it keeps the unknown read data after an idle cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
