# Engine constraints of the leakage step's functional sessions (ps, fF)
#
# The hand-off budgets follow the planned ones. Every hand-off input budget is above the
# planned 400 ps and every hand-off output budget below the planned 800 ps, so the outputs
# are set back to the plan, and each port keeps the larger of the two: what flat timing
# measured at the top and what sign-off holds the engine to.
source constraints/rsp_engine.func.sdc
source constraints/rsp_engine.budget.sdc
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
