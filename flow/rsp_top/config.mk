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
# The flow unsets SDC_FILE before the hooks of later stages run.
export RSP_TOP_FLOW_SDC = $(RSP_TOP_FLOW)/flow.sdc
export RSP_TOP_FUNC_SDC = $(RSP_PROJECT)/constraints/rsp_top.func.sdc
export RSP_TOP_SHIFT_SDC = $(RSP_PROJECT)/constraints/rsp_top.shift.sdc

# Synthesis
# The units keep their hierarchy, so that their cells carry the unit's name and the floorplan
# can give each unit its strip.
export SYNTH_HIERARCHICAL = 1
# The result buffers are 6,656 bits of flops, above the flow's default limit for a memory
# that it maps to flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Engine abstract
RSP_ENGINE_ABSTRACT ?= $(RSP_PROJECT)/build/rsp_engine/abstract
# The flow reads the engine's routing view (make rsp_top-routing-view), the abstract with its
# M5 obstruction cut to a north band; engine_blockage.tcl closes the rest of M5 ahead of the grid.
RSP_ENGINE_ROUTING_VIEW ?= $(RSP_PROJECT)/build/rsp_top/engine_view/rsp_engine.lef
export ADDITIONAL_LEFS = $(RSP_ENGINE_ROUTING_VIEW)
export ADDITIONAL_LIBS = $(RSP_ENGINE_ABSTRACT)/rsp_engine_SS.lib
RSP_ENGINE_GDS ?= $(RSP_PROJECT)/build/rsp_engine/results/asap7/rsp_engine/eco/6_final.gds
export ADDITIONAL_GDS = $(RSP_ENGINE_GDS)

# Corners
# SLVT is loaded for the clock cells (trunk, H-tree, tree buffers, clock gates), which take the
# fastest threshold to cut insertion; repair may use it too, within the 35% limit.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RSP_ENGINE_ABSTRACT)/rsp_engine_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RSP_ENGINE_ABSTRACT)/rsp_engine_FF.lib
export LAYER_PARASITICS_FILE = $(RSP_TOP_FLOW)/layer_rc.tcl

# Floorplan: the outline follows from the engine's size and these widths (um)
export RSP_WEST_STRIP = 20
export RSP_EAST_STRIP = 40
export RSP_COLUMN_CHANNEL = 10
# place_macro puts the mirrored row's pins on track, which moves it up to 0.048 um north,
# so the central channel is set a half track under 12 um and lands at 11.976 um.
export RSP_CENTRAL_CHANNEL = 11.976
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
# The global router gives clock nets that drive no register (the H-tree, its legs and the
# upper levels of the tree builder's trees) M6 and M7, as the specification asks of the
# H-tree. In run rsp_top 09 this overflowed 11 times on M6, in a line of cells inside the
# engines' side edges where the routing view's M5 bands halved M6; with only the north band
# left the same tree routed without overflow (runs/rsp_top_09_clock_layers.rst).
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement
# The top's own chains are 64 to 79. A chain may not end on a synchronizer's first stage.
# The flops behind the divider (axi_clk) and those on core_clk get chains of their own.
export SCAN_CHAINS = 16
export SCAN_FIRST_CHAIN = 64
export SCAN_CLOCK_BRANCHES = 1
export SCAN_NO_TAIL = u_core_reset_sync.first_stage* u_axi_reset_sync.first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RSP_PROJECT)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(RSP_TOP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RSP_TOP_FLOW)/global_placed.tcl
# Input port buffers farther than this (um) from their pins are moved halfway to their loads
# (port_buffers.tcl). A port wire of 20 um on M3 has about 0.7 kOhm.
export RSP_TOP_PORT_BUFFER_REACH = 20
# The scan inputs' buffers go to their pins instead, out of the H-tree's channels
# (port_buffers.tcl).
export RSP_TOP_PORT_BUFFER_AT_PIN = scan_in*
export POST_RESIZE_TCL = $(RSP_TOP_FLOW)/repair_timing.tcl
export PRE_DETAIL_PLACE_TCL = $(RSP_TOP_FLOW)/legalize_strips.tcl
export POST_DETAIL_PLACE_TCL = $(RSP_TOP_FLOW)/placed.tcl

# Clock tree
# The tree builder builds the top's own tree with the engines off the clock net. The H-tree
# then goes by script from the clk pin to one tap per engine and one ahead of that tree.
export RSP_HTREE_BUFFER = BUFx16f_ASAP7_75t_SL
export RSP_HTREE_TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export RSP_HTREE_SPAN = 150
export RSP_HTREE_LEG_SPAN = 150
# centre: one top tap, folded back to the channel's centre; strips: a top tap on each outer
# column, 80 um from its strip's root instead of 290
export RSP_HTREE_TOP_TAPS = centre
# Clock wire estimates, in kohm and fF per um of Steiner length: the H-tree's nets on M6 (a
# leg routed there in the clock-layer trial of run rsp_top 09) and the tree builder's nets.
# The tree builder's rate was fitted to run rsp_top 06, whose clock nets ran on M2 to M5, at
# 0.048 and 0.184; since run 09 they route on M6 and M7. On run rsp_top 11's routed base that
# rate put the top's registers 32 ps late at SS and 26 ps late at FF against extraction (mean
# 569.0 against 536.8 ps, and 420.2 against 394.0 ps), while the taps agreed within 3 ps, and
# the engines, padded against the estimate, came 55 ps after the top's registers at SS.
# 0.020 and 0.15 read 538.6 and 391.2 ps on the same layout (interpolated between the rates
# 0.016 and 0.024 at 0.15, which read 535.6 and 541.7 ps at SS and 387.7 and 394.6 ps at FF).
export RSP_HTREE_WIRE_RES = 0.016
export RSP_HTREE_WIRE_CAP = 0.15
export RSP_CLOCK_WIRE_RES = 0.020
export RSP_CLOCK_WIRE_CAP = 0.15
export PRE_CTS_TCL = $(RSP_TOP_FLOW)/pre_cts.tcl
export RSP_TOP_HTREE_TCL = $(RSP_TOP_FLOW)/htree.tcl
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export RSP_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
# Leaf clusters are cut by count only: the diameter never binds in the east strip's tall,
# narrow result entries, where clusters of 30 spanned up to 120 um and run rsp_top 10's
# routed top had 34 register clock pins over 60 ps at TT (51 at SS). Clusters of 18 stayed
# under 50 ps at both corners in a tree-stage trial on run 10's placement, for 207 more leaf
# buffers and about 3 ps more latency.
export RSP_CTS_CLUSTER_SIZE = 18
export RSP_CTS_CLUSTER_DIAMETER = 60
# Leaf nets whose registers still span more than this (um, half perimeter) after the tree
# builder are split in post_cts.tcl.
export RSP_CTS_LEAF_SPAN = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RSP_TOP_FLOW)/post_cts.tcl
# The engine's registers sit this far behind its clock pin at SS and at FF (mean of the
# engine's 4,160 register arrivals on its routed base, run rsp_engine 09, each corner in a
# session of its own), and the top's registers are padded to match at both corners. Its
# latest sinks, the SRAMs, sit at the Liberty view's max_clock_tree_path (300.7 ps).
export RSP_ENGINE_TREE_LATENCY = 257
export RSP_ENGINE_TREE_LATENCY_FAST = 161
export RSP_ENGINE_TREE_LATEST = 301
export RSP_PAD_BUFFER = BUFx4_ASAP7_75t_L
# Delay of one pad buffer at SS, ps
export RSP_PAD_DELAY = 24
# The arbiter's beat registers capture the engines' result registers, which sit about 234 ps
# behind the engine's clock pin at SS (run rsp_top 13, flat), 24 ps ahead of the engine's
# mean register. Without pads their branches arrive 2 to 10 ps ahead of the top's mean, so
# they are left unpadded. A pad made them 17 ps later than the top's latest branch, and
# engine 2's result paths into them set the boundary skew (128 ps flat in run 13).
export RSP_TOP_UNPADDED_BRANCHES = u_out_arbiter/g_engine*u_beat_gate.u_icg
# Boundary padding (boundary_pads.tcl): the engine's register arrivals behind each port, from
# its view, and the room (ps) that the 100 ps limit on a boundary path's clock share leaves
# between a launch and a capture register at SS and at FF, setup first. The uncertainty and
# the derates beyond the shared part of the tree took up to 95 ps of setup and 65 ps of hold
# at SS and 78 and 48 ps at FF in the flat timing of run rsp_top 18. A register less than
# RSP_BOUNDARY_MARGIN ps inside its window at either corner, and early in it, gets pads of
# the first kind of RSP_BOUNDARY_PADS, or of the second where the first overshoots.
export RSP_ENGINE_CLOCKS_SLOW = $(RSP_ENGINE_ABSTRACT)/rsp_engine_SS_clocks.txt
export RSP_ENGINE_CLOCKS_FAST = $(RSP_ENGINE_ABSTRACT)/rsp_engine_FF_clocks.txt
export RSP_BOUNDARY_ROOM_SLOW = 5 35
export RSP_BOUNDARY_ROOM_FAST = 22 52
export RSP_BOUNDARY_MARGIN = 8
export RSP_BOUNDARY_PADS = $(RSP_PAD_BUFFER) BUFx2_ASAP7_75t_SL
# A threshold swap may not take the top's latest register past this (ps at SS), 10 ps inside
# the 600 ps insertion limit.
export RSP_BOUNDARY_INSERTION = 590
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global routing
# Placement keeps the platform's layer derating; the top's own capacities apply from global
# routing on.
export PRE_GLOBAL_ROUTE_TCL = $(RSP_TOP_FLOW)/fastroute.tcl
# With the engine's routing view and its M5 blockage the router keeps all of M6 over the
# engines, and the placed top of run rsp_top 04 routed without overflow in 28 extra
# iterations (run rsp_top 05). Congestion is not allowed, so that an overflow stops the run
# here rather than in detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose
# The stage's own repair is left to the closing ECO (flow.mk, rsp_top-grt), also when make
# builds the top in one go.
export SKIP_INCREMENTAL_REPAIR = 1
