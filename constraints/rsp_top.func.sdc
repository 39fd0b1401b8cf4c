# rsp_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1250 [get_ports clk]

# The divider's gate passes every other core_clk pulse, so axi_clk is high for the first half
# of one core period in two.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
if {![info exists scan_enable_free]} {
  # Functional mode holds scan_en low. The flow leaves it free so that shift paths get
  # hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Segment input
set outside [at_mean_arrival core_clk]
set segment_in [get_ports {seg_in_valid seg_in_data[*]}]
set_input_delay {*}$outside -max 560 $segment_in
set_input_delay {*}$outside -min 0 $segment_in
set_output_delay {*}$outside -max 560 [get_ports seg_in_ready]
set_output_delay {*}$outside -min 0 [get_ports seg_in_ready]

# Delivery and ACK outputs
set results_out [get_ports {dlv_out_valid dlv_out_data[*] ack_out_valid ack_out_data[*]}]
set results_ready [get_ports {dlv_out_ready ack_out_ready}]
set_output_delay {*}$outside -max 680 $results_out
set_output_delay {*}$outside -min 0 $results_out
set_input_delay {*}$outside -max 680 $results_ready
set_input_delay {*}$outside -min 0 $results_ready

# AXI clock phase
# axi_phase comes from the clock generator beside the clk pin and enters one register next to
# it. It gets half the core period outside, and its hold check stays, so it is captured on
# exactly the core edge that the master meant.
set_input_delay {*}$outside -max 625 [get_ports axi_phase]
set_input_delay {*}$outside -min 0 [get_ports axi_phase]

# Scan ports
# scan_en is held low here, but the chains' ports still reach engine pins and flops, so they
# are timed against core_clk like a plain input and output.
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 625 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 625 $scan_ports_out
set_output_delay {*}$outside -min 0 $scan_ports_out
if {[info exists scan_enable_free]} {
  # The flow times scan_en only for the hold repair of shift paths, so its tree to every
  # scan flop gets the whole period.
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# AXI4-Lite
set outside_axi [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside_axi -max 1000 $axi_in
set_input_delay {*}$outside_axi -min 0 $axi_in
set_output_delay {*}$outside_axi -max 1000 $axi_out
set_output_delay {*}$outside_axi -min 0 $axi_out

# Resets
# rst_n and axi_aresetn are asynchronous and enter two-flop synchronizers. Each gets its
# synchronizer's clock with no outside delay, and its path to the first stage is bounded to
# one core period, well inside the 8-cycle minimum reset length, with no hold check.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_aresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
