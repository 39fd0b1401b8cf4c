# Reassembly engine, scan shift mode (ps, fF)

# Shift clock
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable
# Shift mode holds scan_en high, which selects SI on every scan flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival. Scan ports reach top-level ports without
# top flops between, so each side gets 40% of the period. Hold minimums are as in
# functional mode, since hold does not follow the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set input_max 4000
set input_min 0
set output_max 4000
set output_min -25

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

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
