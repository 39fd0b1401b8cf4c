# Reassembly engine partition
export DESIGN_NAME = rsp_engine
export DESIGN_NICKNAME = rsp_engine
export PLATFORM = asap7

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ENGINE_FLOW = $(ENGINE_ROOT)/flow/rsp_engine
export ENGINE_SCRIPTS = $(ENGINE_ROOT)/scripts

# Sources
export VERILOG_FILES = $(sort $(wildcard $(ENGINE_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ENGINE_ROOT)/rtl/engine/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ENGINE_FLOW)/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. Yosys would map every flop to
# DFFHQx4, which has no scan twin, so it is barred here together with the
# platform's own list (the platform file overwrites a plain assignment).
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
export DIE_AREA = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(ENGINE_FLOW)/floorplan.tcl)
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(ENGINE_FLOW)/floorplan.tcl)
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_SCRIPTS)/scan_swap.tcl
export SCAN_CHAINS = 8
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW)/check_macros.tcl
export TAPCELL_TCL = $(ENGINE_FLOW)/tapcell.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/check_constraints.tcl
export PRE_RESIZE_TCL = $(ENGINE_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/placed.tcl

# Clock tree
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/parasitics.tcl
# Tree buffers at the fastest threshold: the tree's share of insertion and its spread
# shrink with their delay, and the SLVT share stays well under its limit.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export ENGINE_SDC = $(ENGINE_FLOW)/flow.sdc
# The SRAMs are clocked this far (ps) ahead of the registers' mean at SS (post_cts.tcl)
export ENGINE_SRAM_CLOCK_LEAD = 10

# Repair margins after the tree (ps). Flat timing across both levels reads hold
# inside the engine 4 to 6 ps worse than the engine alone. The repair at global
# route sets margins of its own (pre_route.tcl).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_route.tcl
