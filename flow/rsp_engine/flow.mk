# Reassembly engine partition: synthesis to GDS and its abstract

RSP_ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
RSP_ENGINE_WORK ?= build/rsp_engine
RSP_ENGINE_CORES ?= 6

RSP_ENGINE_RESULTS = $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/results/asap7/rsp_engine/base
RSP_ENGINE_ECO_RESULTS = $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/results/asap7/rsp_engine/eco
RSP_ENGINE_MAKE = cd $(RSP_ENGINE_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RSP_ENGINE_ROOT)/flow/rsp_engine/config.mk \
	WORK_HOME=$(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK) \
	NUM_CORES=$(RSP_ENGINE_CORES)

# Every stage runs through scripts/stage_inputs.py. It hashes what the stage reads (sources,
# hook scripts and the files they source, the settings of config.mk and the command line
# that reach the stage, and the results of the stage before), runs the stage's commands
# only when that differs from the stamp beside the stage's results, and then removes the
# results of the later stages that read it. File dates decide nothing, so a fresh checkout
# over an existing build folder redoes nothing. Under make -n it reports what it would do.
RSP_ENGINE_STAGE = $(PYTHON) $(RSP_ENGINE_ROOT)/scripts/stage_inputs.py --flow-home $(FLOW_HOME) \
	--make "$(RSP_ENGINE_MAKE)"

.PHONY: rsp_engine-synth rsp_engine-floorplan rsp_engine-place rsp_engine-cts rsp_engine-grt rsp_engine-route \
	rsp_engine-final rsp_engine-eco rsp_engine-abstract rsp_engine-images rsp_engine-images-final

rsp_engine-synth:
	+$(RSP_ENGINE_STAGE) synth "$(RSP_ENGINE_MAKE) synth"

rsp_engine-floorplan: rsp_engine-synth
	+$(RSP_ENGINE_STAGE) floorplan "$(RSP_ENGINE_MAKE) do-floorplan"

rsp_engine-place: rsp_engine-floorplan
	+$(RSP_ENGINE_STAGE) place "$(RSP_ENGINE_MAKE) do-place"
	cp $(RSP_ENGINE_RESULTS)/3_place.odb $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/placed.odb

# Later stages start again from the database that the stage before saved.
rsp_engine-cts:
	+$(RSP_ENGINE_STAGE) cts "$(RSP_ENGINE_MAKE) do-cts"

# Global routing stops here, so that its congestion map is read before detailed
# routing starts.
rsp_engine-grt:
	+$(RSP_ENGINE_STAGE) grt "$(RSP_ENGINE_MAKE) do-5_1_grt"

rsp_engine-route:
	+$(RSP_ENGINE_STAGE) route "$(RSP_ENGINE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

rsp_engine-final:
	+$(RSP_ENGINE_STAGE) final "$(RSP_ENGINE_MAKE) do-finish" "$(RSP_ENGINE_MAKE) do-gds"

# A clean checkout builds the routed base in one go. Once it exists, the ECO reads
# it as it stands and never starts a stage of it again.
RSP_ENGINE_BASE_STAGES = place cts grt route final
$(RSP_ENGINE_RESULTS)/6_final.odb:
	for stage in $(RSP_ENGINE_BASE_STAGES); do \
	  $(MAKE) --no-print-directory -C $(RSP_ENGINE_ROOT) rsp_engine-$$stage || exit 1; \
	done

# The closing ECO is a variant of its own on the routed base, with the flow's
# final report and GDS.
rsp_engine-eco: $(RSP_ENGINE_RESULTS)/6_final.odb
	+$(RSP_ENGINE_STAGE) eco --reads $(addprefix $(RSP_ENGINE_RESULTS)/6_final.,odb sdc spef) -- \
	  "$(RSP_ENGINE_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/eco.tcl \
	    RUN_LOG_NAME_STEM=6_eco ENGINE_BASE_RESULTS=$(RSP_ENGINE_RESULTS)" \
	  "cp $(RSP_ENGINE_ECO_RESULTS)/6_1_fill.sdc $(RSP_ENGINE_ECO_RESULTS)/6_final.sdc" \
	  "$(RSP_ENGINE_MAKE) FLOW_VARIANT=eco do-6_report" \
	  "$(RSP_ENGINE_MAKE) FLOW_VARIANT=eco do-gds"

# The abstract reads the ECO'd database once it exists, else the routed base, else
# the placement, so CI gets its abstract without a route. Each corner's view is
# written in a session of its own, since with several corners loaded every view
# gets the slow clock-to-output.
RSP_ENGINE_ABSTRACT_SOURCE = $(firstword $(wildcard $(RSP_ENGINE_ECO_RESULTS)/6_final.odb \
  $(RSP_ENGINE_RESULTS)/6_final.odb) $(RSP_ENGINE_RESULTS)/3_place.odb)
RSP_ENGINE_ABSTRACT_VARIANT = $(notdir $(patsubst %/,%,$(dir $(RSP_ENGINE_ABSTRACT_SOURCE))))
RSP_ENGINE_ABSTRACT_DIR ?= $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/abstract

$(RSP_ENGINE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -C $(RSP_ENGINE_ROOT) rsp_engine-place

rsp_engine-abstract: $(RSP_ENGINE_ABSTRACT_SOURCE)
	+$(RSP_ENGINE_STAGE) abstract --results $(RSP_ENGINE_ABSTRACT_DIR) \
	  --reads $(RSP_ENGINE_ABSTRACT_SOURCE) $(wildcard $(basename $(RSP_ENGINE_ABSTRACT_SOURCE)).spef) -- \
	  "mkdir -p $(RSP_ENGINE_ABSTRACT_DIR)" \
	  "for corner in SS FF TT; do \
	    $(RSP_ENGINE_MAKE) FLOW_VARIANT=$(RSP_ENGINE_ABSTRACT_VARIANT) run \
	      RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_\$$corner ABSTRACT_CORNER=\$$corner \
	      ABSTRACT_DATABASE=$(RSP_ENGINE_ABSTRACT_SOURCE) ABSTRACT_DIR=$(RSP_ENGINE_ABSTRACT_DIR); \
	  done"

# Leakage recovery on the ECO'd engine, a variant of its own (leakage): cells with slack to
# spare take a slower threshold (flow/leakage_eco.tcl), one corner and mode to a session, then
# the flow's final report and GDS, and the views of the swapped engine in abstract_leakage.
# The release's own stages and views stay as they are.
RSP_ENGINE_LEAKAGE_RESULTS = $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/results/asap7/rsp_engine/leakage
RSP_ENGINE_LEAKAGE_ABSTRACT = $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/abstract_leakage
# Setup slack (ps) at SS that every path through a swapped cell keeps, and the slack (ps)
# above which a round swaps, from the first round to the last
RSP_ENGINE_LEAKAGE_FLOOR ?= 10
RSP_ENGINE_LEAKAGE_THRESHOLDS ?= 400 250 150 100 70 50 35 25 18 14 11
# 1: registers may swap too (they are the clock tree's sinks, not its cells); 0: the first
# attempt of release 1.4, combinational cells only
RSP_ENGINE_LEAKAGE_FLOPS ?= 1
RSP_ENGINE_LEAKAGE_SESSION = "$(RSP_ENGINE_MAKE) FLOW_VARIANT=leakage run \
  RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/leakage_eco.tcl RUN_LOG_NAME_STEM=6_leakage_$(1)_$(2)_$(3) \
  CORNERS=$(1) LEAKAGE_STEP=$(1)_$(2) LEAKAGE_ACTION=$(3) LEAKAGE_SETUP_FLOOR=$(RSP_ENGINE_LEAKAGE_FLOOR) \
  LEAKAGE_FLOPS=$(RSP_ENGINE_LEAKAGE_FLOPS) \
  LEAKAGE_THRESHOLDS='$(RSP_ENGINE_LEAKAGE_THRESHOLDS)' \
  LEAKAGE_FUNC_SDC=$(RSP_ENGINE_ROOT)/flow/rsp_engine/leakage_func.sdc \
  LEAKAGE_SHIFT_SDC=$(RSP_ENGINE_ROOT)/constraints/rsp_engine.shift.sdc"

.PHONY: rsp_engine-leakage
rsp_engine-leakage: rsp_engine-eco
	+$(RSP_ENGINE_STAGE) leakage --results $(RSP_ENGINE_LEAKAGE_RESULTS) \
	  --reads $(addprefix $(RSP_ENGINE_ECO_RESULTS)/6_final.,odb sdc spef) \
	  --script $(RSP_ENGINE_ROOT)/flow/leakage_eco.tcl -- \
	  "mkdir -p $(RSP_ENGINE_LEAKAGE_RESULTS)" \
	  "for suffix in odb sdc spef; do \
	    cp $(RSP_ENGINE_ECO_RESULTS)/6_final.\$$suffix $(RSP_ENGINE_LEAKAGE_RESULTS)/6_1_fill.\$$suffix; \
	  done" \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,func,baseline) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,shift,baseline) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,slow,func,swap) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,func,hold) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,shift,hold) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,slow,shift,check) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,slow,func,check) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,func,check) \
	  $(call RSP_ENGINE_LEAKAGE_SESSION,fast,shift,check) \
	  "cp $(RSP_ENGINE_LEAKAGE_RESULTS)/6_1_fill.sdc $(RSP_ENGINE_LEAKAGE_RESULTS)/6_final.sdc" \
	  "$(RSP_ENGINE_MAKE) FLOW_VARIANT=leakage do-6_report" \
	  "$(RSP_ENGINE_MAKE) FLOW_VARIANT=leakage do-gds"
	+$(RSP_ENGINE_STAGE) leakage_abstract --results $(RSP_ENGINE_LEAKAGE_ABSTRACT) \
	  --reads $(addprefix $(RSP_ENGINE_LEAKAGE_RESULTS)/6_final.,odb spef) -- \
	  "mkdir -p $(RSP_ENGINE_LEAKAGE_ABSTRACT)" \
	  "for corner in SS FF TT; do \
	    $(RSP_ENGINE_MAKE) FLOW_VARIANT=leakage run \
	      RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_\$$corner ABSTRACT_CORNER=\$$corner \
	      ABSTRACT_DATABASE=$(RSP_ENGINE_LEAKAGE_RESULTS)/6_final.odb ABSTRACT_DIR=$(RSP_ENGINE_LEAKAGE_ABSTRACT); \
	  done"

RSP_ENGINE_IMAGE_DIR ?= $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/images

rsp_engine-images: rsp_engine-place
	$(RSP_ENGINE_MAKE) run RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/images.tcl \
	  RUN_LOG_NAME_STEM=images IMAGE_DIR=$(RSP_ENGINE_IMAGE_DIR) IMAGE_STAGE=place

# The routed picture shows the ECO'd database once it exists.
RSP_ENGINE_FINAL_VARIANT = $(if $(wildcard $(RSP_ENGINE_ECO_RESULTS)/6_final.odb),eco,base)

rsp_engine-images-final:
	$(RSP_ENGINE_MAKE) FLOW_VARIANT=$(RSP_ENGINE_FINAL_VARIANT) run \
	  RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/images.tcl \
	  RUN_LOG_NAME_STEM=images_final IMAGE_DIR=$(RSP_ENGINE_IMAGE_DIR) IMAGE_STAGE=final

# The engine from its sources to the ECO'd GDS and its views, for make signoff, one stage
# after the other
.PHONY: rsp_engine-build
rsp_engine-build:
	for stage in $(RSP_ENGINE_BASE_STAGES) eco abstract; do \
	  $(MAKE) --no-print-directory -C $(RSP_ENGINE_ROOT) rsp_engine-$$stage || exit 1; \
	done
