# Netlist and estimated parasitics of the top at its tree or global-route stage, for flat trial
# sessions
source $::env(SCRIPTS_DIR)/util.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TREE_VIEWS_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set out $::env(TREE_VIEWS_DIR)
write_verilog -remove_cells [find_physical_only_masters] $out/rsp_top.v

# The tree stage estimates the H-tree's own nets at their own rate (post_cts.tcl) and every
# other clock net at the tree builder's. Each rate gets an estimate of its own here, and the
# H-tree's nets are listed so that tree_views.py can take them from the first.
set stream [open $out/htree_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $stream [$net getName]
  }
}
close $stream
# A database with global routes (5_1_grt.odb) is estimated from them, once for both files.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $out/htree.spef
  file copy -force $out/htree.spef $out/leaf.spef
} else {
  set_wire_rc -clock -resistance $::env(RSP_HTREE_WIRE_RES) -capacitance $::env(RSP_HTREE_WIRE_CAP)
  estimate_parasitics -placement -spef_file $out/htree.spef
  set_wire_rc -clock -resistance $::env(RSP_CLOCK_WIRE_RES) -capacitance $::env(RSP_CLOCK_WIRE_CAP)
  estimate_parasitics -placement -spef_file $out/leaf.spef
}
utl::info FLW 989 "Tree views of $::env(TREE_VIEWS_DATABASE) in $out."
