# rsp_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They carry nothing while shifting but keep their functional budgets against shift_clk, so
# that no endpoint is left without a check in this mode.
set segment_in [get_ports {seg_in_valid seg_in_data[*]}]
set results_out [get_ports {dlv_out_valid dlv_out_data[*] ack_out_valid ack_out_data[*]}]
set results_ready [get_ports {dlv_out_ready ack_out_ready}]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 560 $segment_in
set_input_delay {*}$outside -min 0 $segment_in
set_output_delay {*}$outside -max 560 [get_ports seg_in_ready]
set_output_delay {*}$outside -min 0 [get_ports seg_in_ready]
set_output_delay {*}$outside -max 680 $results_out
set_output_delay {*}$outside -min 0 $results_out
set_input_delay {*}$outside -max 680 $results_ready
set_input_delay {*}$outside -min 0 $results_ready
set_input_delay {*}$outside -max 625 [get_ports axi_phase]
set_input_delay {*}$outside -min 0 [get_ports axi_phase]
set_input_delay {*}$outside -max 1000 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 1000 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Resets
# rst_n and axi_aresetn are asynchronous and enter two-flop synchronizers. As in functional
# mode, their path to the first stage is bounded to one core period with no hold check.
set_input_delay 0 -clock shift_clk [get_ports {rst_n axi_aresetn}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
