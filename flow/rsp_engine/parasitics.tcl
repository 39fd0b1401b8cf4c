# Wire parasitics for estimates

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4
# and M5 (about 20), so clock nets are estimated as M5 wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
