# After global placement
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/port_buffers.tcl
source $flow_dir/check_constraints.tcl
