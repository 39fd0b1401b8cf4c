// Blackcap-RSP subsystem top
//
// Eight reassembly engines sit between the dispatcher, which steers segments by conn[2:0],
// and the output arbiter, which collects their results. Software reaches the engines through
// the AXI4-Lite register block and the configuration bridge, which runs on axi_clk from the
// divider. Every engine port is registered on both sides of its crossing.
module rsp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         axi_phase,

  // Segment input
  input  logic         seg_in_valid,
  output logic         seg_in_ready,
  input  logic [95:0]  seg_in_data,

  // Delivery output
  output logic         dlv_out_valid,
  input  logic         dlv_out_ready,
  output logic [95:0]  dlv_out_data,

  // ACK output
  output logic         ack_out_valid,
  input  logic         ack_out_ready,
  output logic [319:0] ack_out_data,

  // AXI4-Lite slave
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Scan
  input  logic         scan_en,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [2:0]  release_delay;
  logic        core_ready;

  logic [7:0]        seg_valid;
  logic [95:0]       seg_data;
  logic              seg_discard;
  logic [7:0]        seg_credit;
  logic              mark_valid;
  logic [10:0]       mark_conn;

  logic [7:0]        cfg_req_valid;
  logic [2:0]        cfg_req_op;
  logic [7:0]        cfg_req_index;
  logic [2:0]        cfg_req_select;
  logic [55:0]       cfg_req_data;
  logic [7:0]        cfg_rsp_valid;
  logic [7:0]        cfg_rsp_found;
  logic [7:0][63:0]  cfg_rsp_data;

  logic [7:0]        res_valid;
  logic [7:0]        res_first;
  logic [7:0][207:0] res_data;
  logic [7:0]        res_credit;

  logic              command_start;
  logic [2:0]        command_op;
  logic [10:0]       command_conn;
  logic [2:0]        command_select;
  logic [55:0]       command_data;
  logic              bridge_idle;
  logic              core_in_reset;
  logic              command_done;
  logic              command_cut;
  logic              command_found;
  logic [63:0]       command_result;

  // Clocks and resets
  rsp_clock_divider u_clock_divider (
    .clk(clk),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .axi_clk(axi_clk)
  );

  rsp_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  rsp_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_in_n(axi_aresetn),
    .reset_out_n(axi_rst_n)
  );

  // Engine reset release
  // The engines register their reset at the pin, so the top's own ports and the bridge
  // wait a few cycles after the core reset ends before they offer the engines any work.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[1:0], 1'b1};
    end
  end

  assign core_ready = release_delay[2];

  // Segments in
  rsp_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .core_ready(core_ready),
    .seg_in_valid(seg_in_valid),
    .seg_in_ready(seg_in_ready),
    .seg_in_data(seg_in_data),
    .mark_valid(mark_valid),
    .mark_conn(mark_conn),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit)
  );

  // Results out
  rsp_out_arbiter u_out_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_credit(res_credit),
    .dlv_out_valid(dlv_out_valid),
    .dlv_out_ready(dlv_out_ready),
    .dlv_out_data(dlv_out_data),
    .ack_out_valid(ack_out_valid),
    .ack_out_ready(ack_out_ready),
    .ack_out_data(ack_out_data)
  );

  // Register access
  rsp_axil_regs u_axil_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .command_start(command_start),
    .command_op(command_op),
    .command_conn(command_conn),
    .command_select(command_select),
    .command_data(command_data),
    .bridge_idle(bridge_idle),
    .core_in_reset(core_in_reset),
    .command_done(command_done),
    .command_cut(command_cut),
    .command_found(command_found),
    .command_result(command_result)
  );

  rsp_cfg_bridge u_cfg_bridge (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .test_enable(scan_en),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .command_start(command_start),
    .command_op(command_op),
    .command_conn(command_conn),
    .command_select(command_select),
    .command_data(command_data),
    .bridge_idle(bridge_idle),
    .core_in_reset(core_in_reset),
    .command_done(command_done),
    .command_cut(command_cut),
    .command_found(command_found),
    .command_result(command_result),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_found(cfg_rsp_found),
    .cfg_rsp_data(cfg_rsp_data),
    .mark_valid(mark_valid),
    .mark_conn(mark_conn)
  );

  // Engines
  rsp_engine u_engine_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[0]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[0]),
    .cfg_req_valid(cfg_req_valid[0]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[0]),
    .cfg_rsp_found(cfg_rsp_found[0]),
    .cfg_rsp_data(cfg_rsp_data[0]),
    .res_valid(res_valid[0]),
    .res_first(res_first[0]),
    .res_data(res_data[0]),
    .res_credit(res_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  rsp_engine u_engine_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[1]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[1]),
    .cfg_req_valid(cfg_req_valid[1]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[1]),
    .cfg_rsp_found(cfg_rsp_found[1]),
    .cfg_rsp_data(cfg_rsp_data[1]),
    .res_valid(res_valid[1]),
    .res_first(res_first[1]),
    .res_data(res_data[1]),
    .res_credit(res_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  rsp_engine u_engine_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[2]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[2]),
    .cfg_req_valid(cfg_req_valid[2]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[2]),
    .cfg_rsp_found(cfg_rsp_found[2]),
    .cfg_rsp_data(cfg_rsp_data[2]),
    .res_valid(res_valid[2]),
    .res_first(res_first[2]),
    .res_data(res_data[2]),
    .res_credit(res_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  rsp_engine u_engine_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[3]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[3]),
    .cfg_req_valid(cfg_req_valid[3]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[3]),
    .cfg_rsp_found(cfg_rsp_found[3]),
    .cfg_rsp_data(cfg_rsp_data[3]),
    .res_valid(res_valid[3]),
    .res_first(res_first[3]),
    .res_data(res_data[3]),
    .res_credit(res_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  rsp_engine u_engine_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[4]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[4]),
    .cfg_req_valid(cfg_req_valid[4]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[4]),
    .cfg_rsp_found(cfg_rsp_found[4]),
    .cfg_rsp_data(cfg_rsp_data[4]),
    .res_valid(res_valid[4]),
    .res_first(res_first[4]),
    .res_data(res_data[4]),
    .res_credit(res_credit[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  rsp_engine u_engine_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[5]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[5]),
    .cfg_req_valid(cfg_req_valid[5]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[5]),
    .cfg_rsp_found(cfg_rsp_found[5]),
    .cfg_rsp_data(cfg_rsp_data[5]),
    .res_valid(res_valid[5]),
    .res_first(res_first[5]),
    .res_data(res_data[5]),
    .res_credit(res_credit[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  rsp_engine u_engine_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[6]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[6]),
    .cfg_req_valid(cfg_req_valid[6]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[6]),
    .cfg_rsp_found(cfg_rsp_found[6]),
    .cfg_rsp_data(cfg_rsp_data[6]),
    .res_valid(res_valid[6]),
    .res_first(res_first[6]),
    .res_data(res_data[6]),
    .res_credit(res_credit[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  rsp_engine u_engine_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid[7]),
    .seg_data(seg_data),
    .seg_discard(seg_discard),
    .seg_credit(seg_credit[7]),
    .cfg_req_valid(cfg_req_valid[7]),
    .cfg_req_op(cfg_req_op),
    .cfg_req_index(cfg_req_index),
    .cfg_req_select(cfg_req_select),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid[7]),
    .cfg_rsp_found(cfg_rsp_found[7]),
    .cfg_rsp_data(cfg_rsp_data[7]),
    .res_valid(res_valid[7]),
    .res_first(res_first[7]),
    .res_data(res_data[7]),
    .res_credit(res_credit[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[79:64] = '0;

endmodule
