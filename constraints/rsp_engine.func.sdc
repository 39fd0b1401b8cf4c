# Reassembly engine, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable
if {![info exists scan_enable_free]} {
  # Functional mode holds scan_en low, which selects D on every scan flop and the
  # enable on every clock gate. The flow leaves it free so that shift paths get
  # hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival. Top flops sit beside the input pins, while
# outputs cross up to three engines on M6, so outputs get the larger share. The
# output minimum of -25 ps pays for OCV on the clock branches that engine-to-top
# paths do not share, and the input minimum of 0 leaves the top's clock-to-output
# as that margin on the way in.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 400
set input_min 0
set output_max 800
set output_min -25

# Segments
set_input_delay {*}$outside -max $input_max [get_ports {seg_valid seg_data[*] seg_discard}]
set_input_delay {*}$outside -min $input_min [get_ports {seg_valid seg_data[*] seg_discard}]
set_output_delay {*}$outside -max $output_max [get_ports seg_credit]
set_output_delay {*}$outside -min $output_min [get_ports seg_credit]

# Configuration
set_input_delay {*}$outside -max $input_max [get_ports {cfg_req_*}]
set_input_delay {*}$outside -min $input_min [get_ports {cfg_req_*}]
set_output_delay {*}$outside -max $output_max [get_ports {cfg_rsp_*}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_rsp_*}]

# Results
set_input_delay {*}$outside -max $input_max [get_ports res_credit]
set_input_delay {*}$outside -min $input_min [get_ports res_credit]
set_output_delay {*}$outside -max $output_max [get_ports {res_valid res_first res_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {res_valid res_first res_data[*]}]

# Reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
if {[info exists scan_enable_free]} {
  set_input_delay {*}$outside -max $input_max [get_ports scan_en]
  set_input_delay {*}$outside -min $input_min [get_ports scan_en]
}
