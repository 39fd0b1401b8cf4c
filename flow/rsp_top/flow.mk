# rsp_top flow targets

RSP_TOP_WORK = $(CURDIR)/build/rsp_top
RSP_TOP_CORES ?= 8
# Result folder under build/rsp_top/results/asap7/rsp_top; sign-off reads base.
RSP_TOP_VARIANT ?= base
RSP_TOP_ENGINE_VIEWS = $(addprefix $(CURDIR)/build/rsp_engine/abstract/, \
  rsp_engine.lef rsp_engine_SS.lib rsp_engine_FF.lib rsp_engine_TT.lib \
  rsp_engine_SS_clocks.txt rsp_engine_FF_clocks.txt)

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is barred here.
RSP_TOP_ORFS_ANY = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rsp_top/config.mk \
  WORK_HOME=$(RSP_TOP_WORK) \
  NUM_CORES=$(RSP_TOP_CORES) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
RSP_TOP_ORFS = $(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_VARIANT)
RSP_TOP_RESULTS = $(RSP_TOP_WORK)/results/asap7/rsp_top/$(RSP_TOP_VARIANT)

# Each stage runs only when the content of its inputs changed (flow/rsp_engine/flow.mk). The
# engine's views count as inputs of every stage that reads them.
RSP_TOP_STAGE = $(PYTHON) $(CURDIR)/scripts/stage_inputs.py --flow-home $(FLOW_HOME) \
  --make "$(RSP_TOP_ORFS_ANY)"

.PHONY: rsp_top-synth rsp_top-floorplan rsp_top-place

$(RSP_TOP_ENGINE_VIEWS) &:
	$(MAKE) rsp_engine-abstract

# The top routes against a routing view of the engine, whose M5 obstruction is cut to bands
# along the edges; flow/rsp_top/engine_blockage.tcl closes the rest of M5. The view is
# checked at every make and rewritten only when its content changes.
RSP_TOP_ROUTING_VIEW = $(RSP_TOP_WORK)/engine_view/rsp_engine.lef
.PHONY: rsp_top-routing-view
rsp_top-routing-view: | $(RSP_TOP_ENGINE_VIEWS)
	mkdir -p $(dir $(RSP_TOP_ROUTING_VIEW))
	python3 $(CURDIR)/scripts/engine_routing_view.py $(CURDIR)/build/rsp_engine/abstract/rsp_engine.lef \
	  $(RSP_TOP_ROUTING_VIEW) 0.54

rsp_top-synth: rsp_top-routing-view
	+$(RSP_TOP_STAGE) synth "$(RSP_TOP_ORFS) synth"

rsp_top-floorplan: rsp_top-synth
	+$(RSP_TOP_STAGE) floorplan "$(RSP_TOP_ORFS) do-floorplan"

rsp_top-place: rsp_top-floorplan
	+$(RSP_TOP_STAGE) place "$(RSP_TOP_ORFS) do-place"

# Later stages start again from the database that the stage before saved.
.PHONY: rsp_top-cts rsp_top-grt rsp_top-route rsp_top-final
rsp_top-cts: rsp_top-routing-view
	+$(RSP_TOP_STAGE) cts "$(RSP_TOP_ORFS) do-cts"

# The global-route stage repairs slew, setup and hold on its own parasitics before detailed
# routing, with hold aimed above the constraints (which carry the specification's 10 ps
# hold uncertainty) by the margin below. In run rsp_top 10 it took 10 to 32 minutes and left
# setup at +24.4 ps and 13 slew misses, and the routed base then read -6.4 ps at sign-off and 380 slew misses;
# run rsp_top 09, without it, reached detailed routing at -460.9 ps. Setup is therefore
# repaired to 40 ps, above the 31 ps that run 10 lost from this estimate to extraction.
# Slew is repaired with 35% of margin. With 20%, run rsp_top 11 left 31 pins over the limit
# at SS after extraction (worst 407.5 ps), on long nets along the central channel and on
# scan input ports: the extracted wire capacitance of those nets was 1.34 to 1.41 times the
# global route's estimate (net18606: 52.2 against 37.1 fF), while over a sample of 937
# nets the two agreed to a median ratio of 0.98 with a 99th percentile of 1.43.
# RSP_TOP_GRT_REPAIR = 0 leaves the repair to the closing ECO, as runs rsp_top 08 and 09 did.
# Hold into and out of axi_clk is then repaired one corner to a session, fast and then slow
# (flow/rsp_top/hold_corner.tcl), since the two-corner session cannot time it, and at last
# the input ports in shift mode at FF.
# Hold is repaired to 8 ps. With the H-tree's rule lifted from the estimate (fastroute.tcl),
# run rsp_top 12's global route still read the worst engine-to-arbiter path's clocks 22.4 ps
# kinder than extraction, because its east legs were routed on M2; the channel's M6 is now
# kept free for them (fastroute.tcl), which removes that cause rather than covering it. A
# margin of 25 ps found 12,742 endpoints under it, mostly scan paths, and would have cost
# far more than the 10% hold-buffer limit (run rsp_top 13's second global route, stopped).
# 8 ps covers run 12's remaining misses at TT and in shift mode (1.4 and 1.8 ps).
RSP_TOP_GRT_HOLD_MARGIN ?= 8
# The shift-mode session at FF leaves scan_en free and repairs the AXI inputs against
# arrivals earlier by this much (ps). On run rsp_top 13's global route it found 69 endpoints
# under the hold margin and added 47 buffers.
RSP_TOP_SHIFT_PORT_HOLD_MARGIN ?= 15
# Both sessions at FF repair the segment, scan and axi_phase inputs against arrivals earlier
# by this much (ps), for the gap between the top's own mean register, to which their budgets
# refer here, and the mean over both levels in flat timing (10.7 ps on axi_phase in run
# rsp_top 16; flow/rsp_top/hold_corner.tcl).
RSP_TOP_CORE_PORT_HOLD_MARGIN ?= 15
RSP_TOP_GRT_SETUP_MARGIN ?= 40
RSP_TOP_GRT_SLEW_MARGIN ?= 35
# Wires longer than this (um) are buffered by the same repair (flow/rsp_top/fastroute.tcl);
# empty: no such limit, the default since 120 um did not finish in run rsp_top 13's trial.
RSP_TOP_GRT_MAX_WIRE ?=
RSP_TOP_GRT_REPAIR ?= 1
# The slow hold session first buffers nets with a sink farther than this (um) from the driver
# and an estimated slew there over this (ps), half the limit (flow/rsp_top/long_wires.tcl).
RSP_TOP_LONG_WIRE ?= 100
RSP_TOP_LONG_WIRE_SLEW ?= 160
RSP_TOP_LONG_WIRE_BUFFER ?= BUFx4_ASAP7_75t_R
RSP_TOP_GRT_MARGINS = HOLD_SLACK_MARGIN=$(RSP_TOP_GRT_HOLD_MARGIN) \
  SETUP_SLACK_MARGIN=$(RSP_TOP_GRT_SETUP_MARGIN) SLEW_MARGIN=$(RSP_TOP_GRT_SLEW_MARGIN) \
  RSP_TOP_GRT_MAX_WIRE=$(RSP_TOP_GRT_MAX_WIRE) RSP_TOP_LONG_WIRE=$(RSP_TOP_LONG_WIRE) \
  RSP_TOP_LONG_WIRE_SLEW=$(RSP_TOP_LONG_WIRE_SLEW) RSP_TOP_LONG_WIRE_BUFFER=$(RSP_TOP_LONG_WIRE_BUFFER)
rsp_top-grt: rsp_top-routing-view
	+$(RSP_TOP_STAGE) grt --script $(CURDIR)/flow/rsp_top/hold_corner.tcl \
	  $(CURDIR)/flow/rsp_top/eco_common.tcl $(CURDIR)/flow/rsp_top/long_wires.tcl \
	  $(RSP_TOP_BOUNDARY_TRIM_SCRIPTS) -- \
	  "$(RSP_TOP_ORFS) $(RSP_TOP_GRT_MARGINS) \
	    SKIP_INCREMENTAL_REPAIR=$(if $(filter 0,$(RSP_TOP_GRT_REPAIR)),1,0) do-5_1_grt" \
	  $(call RSP_TOP_BOUNDARY_TRIM_STEP,$(RSP_TOP_VARIANT),grt) \
	  "$(RSP_TOP_ORFS) $(RSP_TOP_GRT_MARGINS) CORNERS=fast RSP_TOP_HOLD_CORNER=fast \
	    RSP_TOP_HOLD_MODE=func RSP_TOP_CORE_PORT_HOLD_MARGIN=$(RSP_TOP_CORE_PORT_HOLD_MARGIN) run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/hold_corner.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_fast" \
	  "$(RSP_TOP_ORFS) $(RSP_TOP_GRT_MARGINS) CORNERS=slow RSP_TOP_HOLD_CORNER=slow \
	    RSP_TOP_HOLD_MODE=func run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/hold_corner.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_slow" \
	  "$(RSP_TOP_ORFS) $(RSP_TOP_GRT_MARGINS) CORNERS=fast RSP_TOP_HOLD_CORNER=fast \
	    RSP_TOP_HOLD_MODE=shift RSP_TOP_SHIFT_PORT_HOLD_MARGIN=$(RSP_TOP_SHIFT_PORT_HOLD_MARGIN) \
	    RSP_TOP_CORE_PORT_HOLD_MARGIN=$(RSP_TOP_CORE_PORT_HOLD_MARGIN) run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/hold_corner.tcl RUN_LOG_NAME_STEM=5_1_grt_hold_shift_fast"

rsp_top-route: rsp_top-routing-view
	+$(RSP_TOP_STAGE) route "$(RSP_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

rsp_top-final: rsp_top-routing-view
	+$(RSP_TOP_STAGE) final "$(RSP_TOP_ORFS) do-finish" "$(RSP_TOP_ORFS) do-gds"

# Netlist and estimated parasitics of the tree stage (flow/rsp_top/tree_views.tcl), so that
# flat sessions (scripts/signoff/flat_sta.py) can judge a tree before it is routed
# (RSP_TOP_TREE_VIEWS_STAGE = 5_1_grt: the global route's instead)
RSP_TOP_TREE_VIEWS = $(RSP_TOP_WORK)/tree_views
RSP_TOP_TREE_VIEWS_STAGE ?= 4_cts
.PHONY: rsp_top-tree-views
rsp_top-tree-views:
	mkdir -p $(RSP_TOP_TREE_VIEWS)
	$(RSP_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rsp_top/tree_views.tcl RUN_LOG_NAME_STEM=tree_views \
	  TREE_VIEWS_DATABASE=$(RSP_TOP_RESULTS)/$(RSP_TOP_TREE_VIEWS_STAGE).odb TREE_VIEWS_DIR=$(RSP_TOP_TREE_VIEWS)
	$(PYTHON) scripts/signoff/tree_spef.py $(RSP_TOP_TREE_VIEWS)

# Closing ECO on the routed top, a variant of its own (eco, from base): repair on extracted
# parasitics, then routing of the changed nets and their neighbours' nets
RSP_TOP_ECO_VARIANT = $(if $(filter base,$(RSP_TOP_VARIANT)),eco,$(RSP_TOP_VARIANT)_eco)
RSP_TOP_ECO_RESULTS = $(RSP_TOP_WORK)/results/asap7/rsp_top/$(RSP_TOP_ECO_VARIANT)
# Cells within this many um of a changed cell have their nets routed again
RSP_TOP_ECO_REACH ?= 2
# Clock leaf nets whose registers span more than this (um, half perimeter) are split
RSP_TOP_ECO_LEAF_SPAN ?= 55
# full: the ECO routes the whole top again; incremental: only the changed nets and the nets
# near them (flow/rsp_top/eco.tcl)
RSP_TOP_ECO_ROUTE ?= full
# 1: the ECO's touch-up follows it (flow/rsp_top/eco_touchup.tcl). Off by default: its
# trials on the base of run rsp_top 08 have not yet routed to the end in the time a top run
# has (runs/rsp_top_09_touchup_trials.rst).
RSP_TOP_ECO_TOUCHUP ?= 0
# 1: the ECO (eco.tcl) repairs on the base's parasitics and routes the top again before the
# touch-up; 0: the routed base goes on as it is (to the touch-up when that is on), which is
# the default since run rsp_top 12. The repair now happens before detailed routing (global
# route stage and its one-corner hold sessions), and the ECO's whole reroute had undone its
# own repair in run rsp_top 09 (-528.9 ps after the reroute, +14.2 ps before it); runs
# rsp_top 11 and 12 were handed off from their routed bases.
RSP_TOP_ECO_ROUND1 ?= 0
# 1: the routed top's input paths that are short of hold at FF take the next slower threshold
# on their data cells, with every wire as routed (flow/rsp_top/threshold_eco.tcl), one corner
# and mode to a session; setup and slew through the swapped cells are then checked at SS.
# On run rsp_top 17 flat hold read -4.0 ps (shift) and -3.2 ps (func) from three inputs,
# whose paths were LVT buffers only; a flat session on its sign-off parasitics read them at
# +0.8 to +2.9 ps with those buffers in RVT. A repair with new buffers needs the router
# again, which stopped with DRT-1231 on a copy of that top.
RSP_TOP_ECO_THRESHOLD ?= 1
# Hold slack (ps) that the swaps aim for at FF, under the port margins of the hold sessions
# (RSP_TOP_CORE_PORT_HOLD_MARGIN, RSP_TOP_SHIFT_PORT_HOLD_MARGIN), and the setup slack (ps) at
# SS that every path through a swapped cell must keep
RSP_TOP_THRESHOLD_HOLD_TARGET ?= 10
RSP_TOP_THRESHOLD_SETUP_FLOOR ?= 10
RSP_TOP_THRESHOLD_SESSION = "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
  RUN_SCRIPT=$(CURDIR)/flow/rsp_top/threshold_eco.tcl RUN_LOG_NAME_STEM=6_threshold_$(1)_$(2) \
  CORNERS=$(1) RSP_TOP_THRESHOLD_STEP=$(1)_$(2) \
  RSP_TOP_THRESHOLD_HOLD_TARGET=$(RSP_TOP_THRESHOLD_HOLD_TARGET) \
  RSP_TOP_THRESHOLD_SETUP_FLOOR=$(RSP_TOP_THRESHOLD_SETUP_FLOOR) \
  RSP_TOP_CORE_PORT_HOLD_MARGIN=$(RSP_TOP_CORE_PORT_HOLD_MARGIN) \
  RSP_TOP_SHIFT_PORT_HOLD_MARGIN=$(RSP_TOP_SHIFT_PORT_HOLD_MARGIN)"
RSP_TOP_THRESHOLD_STEPS = $(if $(filter 1,$(RSP_TOP_ECO_THRESHOLD)), \
  "rm -f $(RSP_TOP_ECO_RESULTS)/6_1_threshold_swaps.txt" \
  $(call RSP_TOP_THRESHOLD_SESSION,fast,func) $(call RSP_TOP_THRESHOLD_SESSION,fast,shift) \
  $(call RSP_TOP_THRESHOLD_SESSION,slow,func) $(call RSP_TOP_THRESHOLD_SESSION,slow,shift))
# 1: the clock cells above the registers that face the engines take another threshold where
# that brings the registers deeper into their boundary windows (flow/rsp_top/boundary_trim.tcl),
# with every wire kept: at global route ahead of its hold sessions, and in the closing ECO on
# the routed top's extracted parasitics ahead of the threshold steps. There the registers'
# hold may not fall under RSP_TOP_BOUNDARY_HOLD_FLOOR ps nor their setup under
# RSP_TOP_BOUNDARY_SETUP_FLOOR ps, unless it stood lower before.
RSP_TOP_BOUNDARY_TRIM ?= 1
RSP_TOP_BOUNDARY_HOLD_FLOOR ?= 5
RSP_TOP_BOUNDARY_SETUP_FLOOR ?= 10
RSP_TOP_BOUNDARY_TRIM_SCRIPTS = $(if $(filter 1,$(RSP_TOP_BOUNDARY_TRIM)), \
  $(CURDIR)/flow/rsp_top/boundary_trim.tcl $(CURDIR)/flow/rsp_top/boundary_common.tcl)
# $(1): the flow variant, $(2): grt or route
RSP_TOP_BOUNDARY_TRIM_STEP = $(if $(filter 1,$(RSP_TOP_BOUNDARY_TRIM)), \
  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(1) run \
    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/boundary_trim.tcl RUN_LOG_NAME_STEM=$(if $(filter grt,$(2)),5_1,6)_boundary_trim \
    RSP_BOUNDARY_TRIM_STAGE=$(2) RSP_BOUNDARY_HOLD_FLOOR=$(RSP_TOP_BOUNDARY_HOLD_FLOOR) \
    RSP_BOUNDARY_SETUP_FLOOR=$(RSP_TOP_BOUNDARY_SETUP_FLOOR)")
# The touch-up and the threshold steps, when on, are part of the ECO's stage, and their
# scripts inputs of the stage.
RSP_TOP_ECO_STAGE = +$(RSP_TOP_STAGE) eco --results $(RSP_TOP_ECO_RESULTS) \
  --reads $(addprefix $(RSP_TOP_RESULTS)/6_final.,odb sdc spef) \
  $(if $(RSP_TOP_ECO_SCRIPTS),--script $(RSP_TOP_ECO_SCRIPTS))
RSP_TOP_ECO_SCRIPTS = $(if $(filter 1,$(RSP_TOP_ECO_TOUCHUP)),$(CURDIR)/flow/rsp_top/eco_touchup.tcl) \
  $(if $(filter 1,$(RSP_TOP_ECO_THRESHOLD)),$(CURDIR)/flow/rsp_top/threshold_eco.tcl) \
  $(RSP_TOP_BOUNDARY_TRIM_SCRIPTS)
RSP_TOP_ECO_TOUCHUP_STEP = $(if $(filter 1,$(RSP_TOP_ECO_TOUCHUP)),"$(MAKE) rsp_top-touchup \
  RSP_TOP_VARIANT=$(RSP_TOP_VARIANT) RSP_TOP_TOUCHUP_LEAF_SLEW=$(RSP_TOP_TOUCHUP_LEAF_SLEW)")
.PHONY: rsp_top-eco rsp_top-touchup
rsp_top-eco: rsp_top-routing-view
ifeq ($(RSP_TOP_ECO_ROUND1),1)
	$(RSP_TOP_ECO_STAGE) -- \
	  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    RSP_TOP_BASE_RESULTS=$(RSP_TOP_RESULTS) RSP_TOP_ECO_REACH=$(RSP_TOP_ECO_REACH) \
	    RSP_TOP_ECO_LEAF_SPAN=$(RSP_TOP_ECO_LEAF_SPAN) RSP_TOP_ECO_ROUTE=$(RSP_TOP_ECO_ROUTE)" \
	  $(RSP_TOP_ECO_TOUCHUP_STEP)
else
	$(RSP_TOP_ECO_STAGE) -- \
	  "mkdir -p $(RSP_TOP_ECO_RESULTS)" \
	  "for suffix in odb sdc spef; do \
	    cp $(RSP_TOP_RESULTS)/6_final.\$$suffix $(RSP_TOP_ECO_RESULTS)/6_1_fill.\$$suffix; \
	  done" \
	  $(call RSP_TOP_BOUNDARY_TRIM_STEP,$(RSP_TOP_ECO_VARIANT),route) $(RSP_TOP_ECO_TOUCHUP_STEP) \
	  $(RSP_TOP_THRESHOLD_STEPS)
endif
	$(MAKE) rsp_top-handoff RSP_TOP_VARIANT=$(RSP_TOP_VARIANT)

# Clock leaf nets with a slower clock edge at SS than this (ps) after the ECO's route are
# split in the touch-up
RSP_TOP_TOUCHUP_LEAF_SLEW ?= 65
# Touch-up of the ECO's result, one corner to a session: SS, then FF with the routing. The
# ECO's own result stays as 6_1_round1.
rsp_top-touchup: rsp_top-routing-view
	for suffix in odb sdc spef; do \
	  cp $(RSP_TOP_ECO_RESULTS)/6_1_fill.$$suffix $(RSP_TOP_ECO_RESULTS)/6_1_round1.$$suffix || exit 1; \
	done
	$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/rsp_top/eco_touchup.tcl RUN_LOG_NAME_STEM=6_touchup_slow \
	  CORNERS=slow RSP_TOP_TOUCHUP_STEP=slow RSP_TOP_TOUCHUP_LEAF_SLEW=$(RSP_TOP_TOUCHUP_LEAF_SLEW)
	$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/rsp_top/eco_touchup.tcl RUN_LOG_NAME_STEM=6_touchup_fast \
	  CORNERS=fast RSP_TOP_TOUCHUP_STEP=fast

# The ECO'd top is read again against the engine's delivered abstract, then reported and
# streamed to GDS
.PHONY: rsp_top-handoff
rsp_top-handoff:
	+$(RSP_TOP_STAGE) handoff --results $(RSP_TOP_ECO_RESULTS) \
	  --reads $(addprefix $(RSP_TOP_ECO_RESULTS)/6_1_fill.,odb sdc) -- \
	  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/handoff_def.tcl RUN_LOG_NAME_STEM=6_handoff_def" \
	  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) run \
	    RUN_SCRIPT=$(CURDIR)/flow/rsp_top/handoff_db.tcl RUN_LOG_NAME_STEM=6_handoff_db \
	    RSP_TOP_ABSTRACT_LEF=$(CURDIR)/build/rsp_engine/abstract/rsp_engine.lef" \
	  "cp $(RSP_TOP_ECO_RESULTS)/6_1_fill.sdc $(RSP_TOP_ECO_RESULTS)/6_final.sdc" \
	  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) do-6_report" \
	  "$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_ECO_VARIANT) do-gds"

# Leakage recovery on the top's hand-off database (eco), a variant of its own (leakage): the
# top's own cells with slack to spare take a slower threshold (flow/leakage_eco.tcl), timed
# with the views of the engine's leakage variant, then the flow's final report and the GDS
# with that engine. The release's own stages stay as they are.
RSP_TOP_LEAKAGE_RESULTS = $(RSP_TOP_WORK)/results/asap7/rsp_top/leakage
RSP_TOP_LEAKAGE_ENGINE_VIEWS = $(addprefix $(CURDIR)/build/rsp_engine/abstract_leakage/, \
  rsp_engine.lef rsp_engine_SS.lib rsp_engine_FF.lib rsp_engine_TT.lib)
RSP_TOP_LEAKAGE_ENGINE_GDS = $(CURDIR)/build/rsp_engine/results/asap7/rsp_engine/leakage/6_final.gds
RSP_TOP_LEAKAGE_ORFS = $(RSP_TOP_ORFS_ANY) FLOW_VARIANT=leakage \
  RSP_ENGINE_ABSTRACT=$(CURDIR)/build/rsp_engine/abstract_leakage RSP_ENGINE_GDS=$(RSP_TOP_LEAKAGE_ENGINE_GDS)
# Setup slack (ps) at SS that every path through a swapped cell keeps, and the slack (ps)
# above which a round swaps, from the first round to the last
RSP_TOP_LEAKAGE_FLOOR ?= 10
RSP_TOP_LEAKAGE_THRESHOLDS ?= 400 250 150 100 70 50 35 25 18 14 11
# 1: registers may swap too; 0: the first attempt of release 1.4, combinational cells only
RSP_TOP_LEAKAGE_FLOPS ?= 1
# The engine's port budgets (constraints/rsp_engine.budget.sdc), which the top's time at each
# engine pin keeps: a swap may bring a pin's margin down to the guard (ps), and a pin that
# starts under it may not lose any. The top's session times the engine's pin, not the gate
# behind it, and counts the engine's registers' mean clock from the engine's clock pin; on
# release 1.3 its margins differed from the acceptance check's flat figures by -11.7 to
# +17.3 ps (the most on cfg_rsp_data, whose drivers sit inside the engine), so the guard is 20.
RSP_TOP_LEAKAGE_BUDGET_GUARD ?= 20
RSP_TOP_LEAKAGE_ENGINE_RESULTS = $(CURDIR)/build/rsp_engine/results/asap7/rsp_engine/leakage
RSP_TOP_LEAKAGE_SESSION = "$(RSP_TOP_LEAKAGE_ORFS) run \
  RUN_SCRIPT=$(CURDIR)/flow/leakage_eco.tcl RUN_LOG_NAME_STEM=6_leakage_$(1)_$(2)_$(3) \
  CORNERS=$(1) LEAKAGE_STEP=$(1)_$(2) LEAKAGE_ACTION=$(3) LEAKAGE_SETUP_FLOOR=$(RSP_TOP_LEAKAGE_FLOOR) \
  LEAKAGE_THRESHOLDS='$(RSP_TOP_LEAKAGE_THRESHOLDS)' LEAKAGE_FLOPS=$(RSP_TOP_LEAKAGE_FLOPS) \
  LEAKAGE_BUDGET_SDC=$(CURDIR)/constraints/rsp_engine.budget.sdc \
  LEAKAGE_BUDGET_GUARD=$(RSP_TOP_LEAKAGE_BUDGET_GUARD) LEAKAGE_ENGINE_RESULTS=$(RSP_TOP_LEAKAGE_ENGINE_RESULTS) \
  LEAKAGE_FUNC_SDC=$(CURDIR)/constraints/rsp_top.func.sdc LEAKAGE_SHIFT_SDC=$(CURDIR)/constraints/rsp_top.shift.sdc"

.PHONY: rsp_top-leakage
rsp_top-leakage: rsp_engine-leakage rsp_top-routing-view
	+$(RSP_TOP_STAGE) leakage --results $(RSP_TOP_LEAKAGE_RESULTS) \
	  --reads $(addprefix $(RSP_TOP_ECO_RESULTS)/6_final.,odb sdc spef) $(RSP_TOP_LEAKAGE_ENGINE_VIEWS) \
	    $(RSP_TOP_LEAKAGE_ENGINE_GDS) constraints/rsp_engine.budget.sdc \
	    $(addprefix $(RSP_TOP_LEAKAGE_ENGINE_RESULTS)/6_1_leakage_register_clock_,func.txt shift.txt) \
	  --script $(CURDIR)/flow/leakage_eco.tcl -- \
	  "mkdir -p $(RSP_TOP_LEAKAGE_RESULTS)" \
	  "for suffix in odb sdc spef; do \
	    cp $(RSP_TOP_ECO_RESULTS)/6_final.\$$suffix $(RSP_TOP_LEAKAGE_RESULTS)/6_1_fill.\$$suffix; \
	  done" \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,func,baseline) \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,shift,baseline) \
	  $(call RSP_TOP_LEAKAGE_SESSION,slow,func,baseline) \
	  $(call RSP_TOP_LEAKAGE_SESSION,slow,shift,baseline) \
	  $(call RSP_TOP_LEAKAGE_SESSION,slow,func,swap) \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,func,hold) \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,shift,hold) \
	  $(call RSP_TOP_LEAKAGE_SESSION,slow,shift,check) \
	  $(call RSP_TOP_LEAKAGE_SESSION,slow,func,check) \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,func,check) \
	  $(call RSP_TOP_LEAKAGE_SESSION,fast,shift,check) \
	  "cp $(RSP_TOP_LEAKAGE_RESULTS)/6_1_fill.sdc $(RSP_TOP_LEAKAGE_RESULTS)/6_final.sdc" \
	  "$(RSP_TOP_LEAKAGE_ORFS) do-6_report" \
	  "$(RSP_TOP_LEAKAGE_ORFS) do-gds"

# Layout picture and congestion maps of the placed top, from a global route that is not
# kept
.PHONY: rsp_top-congestion
rsp_top-congestion: rsp_top-routing-view
	$(RSP_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rsp_top/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion IMAGE_DIR=$(RSP_TOP_WORK)/images

# Layout picture of the top after its clock tree, of the routed top (of the ECO variant
# once it exists), and of the floorplan's power grid over an engine
.PHONY: rsp_top-images rsp_top-images-final rsp_top-images-grid
rsp_top-images: rsp_top-routing-view
	$(RSP_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rsp_top/images.tcl \
	  RUN_LOG_NAME_STEM=images IMAGE_DIR=$(RSP_TOP_WORK)/images
rsp_top-images-grid: rsp_top-routing-view
	$(RSP_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rsp_top/images.tcl \
	  RUN_LOG_NAME_STEM=images_grid IMAGE_DIR=$(RSP_TOP_WORK)/images IMAGE_STAGE=grid
RSP_TOP_FINAL_VARIANT = $(if $(wildcard $(RSP_TOP_ECO_RESULTS)/6_final.odb),$(RSP_TOP_ECO_VARIANT),$(RSP_TOP_VARIANT))
rsp_top-images-final: rsp_top-routing-view
	$(RSP_TOP_ORFS_ANY) FLOW_VARIANT=$(RSP_TOP_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/rsp_top/images.tcl \
	  RUN_LOG_NAME_STEM=images_final IMAGE_DIR=$(RSP_TOP_WORK)/images IMAGE_STAGE=final

# The top from its sources to the ECO'd GDS, for make signoff, one stage after the other
.PHONY: rsp_top-build
rsp_top-build: rsp_top-routing-view
	for stage in place cts grt route final eco; do \
	  $(MAKE) --no-print-directory rsp_top-$$stage RSP_TOP_VARIANT=base || exit 1; \
	done
