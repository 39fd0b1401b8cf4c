# Supply check and pin placement

source $::env(ENGINE_FLOW)/check_supply.tcl
source $::env(ENGINE_FLOW)/pins.tcl
