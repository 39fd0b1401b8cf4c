# rsp_top: ORFS design configuration
export DESIGN_NAME = rsp_top
export DESIGN_NICKNAME = rsp_top
export PLATFORM = asap7

RSP_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RSP_PROJECT := $(abspath $(RSP_TOP_FLOW)/../..)

# Sources
# The engine is a hardened block, so its RTL is left out and its Liberty stands in.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(RSP_PROJECT)/rtl/common/rsp_pkg.sv \
  $(RSP_PROJECT)/rtl/common/rsp_clock_gate.sv \
  $(RSP_PROJECT)/rtl/common/rsp_reset_sync.sv \
  $(sort $(wildcard $(RSP_PROJECT)/rtl/top/*.sv))
export SDC_FILE = $(RSP_TOP_FLOW)/flow.sdc
export RSP_TOP_FUNC_SDC = $(RSP_PROJECT)/constraints/rsp_top.func.sdc

# Synthesis
# The units keep their hierarchy, so that their cells carry the unit's name and the floorplan
# can give each unit its strip.
export SYNTH_HIERARCHICAL = 1
# The result buffers are 6,656 bits of flops, above the flow's default limit for a memory
# that it maps to flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Engine abstract
RSP_ENGINE_ABSTRACT ?= $(RSP_PROJECT)/build/rsp_engine/abstract
export ADDITIONAL_LEFS = $(RSP_ENGINE_ABSTRACT)/rsp_engine.lef
export ADDITIONAL_LIBS = $(RSP_ENGINE_ABSTRACT)/rsp_engine_SS.lib

# Corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RSP_ENGINE_ABSTRACT)/rsp_engine_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RSP_ENGINE_ABSTRACT)/rsp_engine_FF.lib
export LAYER_PARASITICS_FILE = $(RSP_TOP_FLOW)/layer_rc.tcl

# Floorplan: the outline follows from the engine's size and these widths (um)
export RSP_WEST_STRIP = 20
export RSP_EAST_STRIP = 30
export RSP_COLUMN_CHANNEL = 10
export RSP_CENTRAL_CHANNEL = 12
export RSP_NORTH_MARGIN = 10
export RSP_SOUTH_MARGIN = 12
export PRE_FLOORPLAN_TCL = $(RSP_TOP_FLOW)/outline.tcl
export MACRO_PLACEMENT_TCL = $(RSP_TOP_FLOW)/engines.tcl
export POST_FLOORPLAN_TCL = $(RSP_PROJECT)/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(RSP_TOP_FLOW)/strips.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(RSP_TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(RSP_TOP_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own chains are 64 to 79. A chain may not end on a synchronizer's first stage.
export SCAN_CHAINS = 16
export SCAN_FIRST_CHAIN = 64
export SCAN_NO_TAIL = u_core_reset_sync.first_stage* u_axi_reset_sync.first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RSP_PROJECT)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(RSP_TOP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RSP_TOP_FLOW)/check_constraints.tcl
export POST_RESIZE_TCL = $(RSP_TOP_FLOW)/repair_timing.tcl
export PRE_DETAIL_PLACE_TCL = $(RSP_TOP_FLOW)/legalize_strips.tcl
export POST_DETAIL_PLACE_TCL = $(RSP_TOP_FLOW)/placed.tcl
