// Single-port 256x64 SRAM with registered read data
module rsp_sram_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_done;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(read | write),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // The macro drives unknown data after an idle cycle, so read data is taken only in the
  // cycle after a read and held until the next one.
  always_ff @(posedge clk) begin
    read_done <= read;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
