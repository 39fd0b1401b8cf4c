# Engine constraints of the leakage step's functional sessions (ps, fF)
#
# Each port keeps the stricter of two delays on each side: the hand-off budget, which flat
# timing measured at the top (constraints/rsp_engine.budget.sdc), and the planned one that
# sign-off holds the engine to (constraints/rsp_engine.func.sdc). The stricter -max is the
# larger delay and the stricter -min the smaller, for inputs and outputs alike. The budgets
# are read through a filter that compares each delay with the plan's for its side.
source constraints/rsp_engine.func.sdc

proc rsp_stricter_delay {command planned_max planned_min args} {
  set index [expr {[llength $args] - 2}]
  set delay [lindex $args $index]
  if {![string is double -strict $delay]} {
    error "leakage_func.sdc: no delay before the ports in '$command [lrange $args 0 end-1] ...'"
  }
  if {"-max" in $args && "-min" ni $args} {
    set delay [expr {max($delay, $planned_max)}]
  } elseif {"-min" in $args && "-max" ni $args} {
    set delay [expr {min($delay, $planned_min)}]
  } else {
    error "leakage_func.sdc: a budget must give -max or -min: '$command [lrange $args 0 end-1] ...'"
  }
  lset args $index $delay
  $command {*}$args
}

rename set_input_delay rsp_set_input_delay
rename set_output_delay rsp_set_output_delay
proc set_input_delay {args} "rsp_stricter_delay rsp_set_input_delay $input_max $input_min {*}\$args"
proc set_output_delay {args} "rsp_stricter_delay rsp_set_output_delay $output_max $output_min {*}\$args"
try {
  source constraints/rsp_engine.budget.sdc
} finally {
  rename set_input_delay {}
  rename set_output_delay {}
  rename rsp_set_input_delay set_input_delay
  rename rsp_set_output_delay set_output_delay
}
