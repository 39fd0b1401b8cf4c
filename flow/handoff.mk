# Hand-off views for chip integration

RSP_HANDOFF_DIR ?= $(CURDIR)/build/handoff
RSP_HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
RSP_HANDOFF_CORES ?= 3

# Final databases of both levels and the engine views that the top was built against. A
# clean checkout builds them first with the targets that make signoff uses; with
# RSP_HANDOFF_BUILD empty they are taken as they stand.
# RSP_HANDOFF_DATABASE = leakage hands off the leakage ECO's databases and engine views.
RSP_HANDOFF_DATABASE ?= eco
RSP_HANDOFF_LEAKAGE = $(filter leakage,$(RSP_HANDOFF_DATABASE))
RSP_HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/rsp_top/results/asap7/rsp_top/$(RSP_HANDOFF_DATABASE)
RSP_HANDOFF_ENGINE_RESULTS ?= $(CURDIR)/build/rsp_engine/results/asap7/rsp_engine/$(RSP_HANDOFF_DATABASE)
RSP_ENGINE_ABSTRACT ?= $(CURDIR)/build/rsp_engine/abstract$(if $(RSP_HANDOFF_LEAKAGE),_leakage)
RSP_HANDOFF_BUILD ?= rsp_engine-build rsp_top-build $(if $(RSP_HANDOFF_LEAKAGE),rsp_top-leakage)

RSP_HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(RSP_HANDOFF_CORES) FLOW_VARIANT=handoff HANDOFF_DIR=$(RSP_HANDOFF_DIR)
RSP_HANDOFF_ENGINE_RUN = $(RSP_HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rsp_engine/config.mk \
  WORK_HOME=$(RSP_HANDOFF_WORK)/rsp_engine HANDOFF_DESIGN=rsp_engine run
# The top's sessions read the engine's timing views that the hand-off delivers.
RSP_HANDOFF_TOP_RUN = $(RSP_HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rsp_top/config.mk \
  WORK_HOME=$(RSP_HANDOFF_WORK)/rsp_top HANDOFF_DESIGN=rsp_top RSP_ENGINE_ABSTRACT=$(RSP_HANDOFF_DIR)/lib run

.PHONY: handoff
handoff:
	$(if $(RSP_HANDOFF_BUILD),$(MAKE) $(RSP_HANDOFF_BUILD))
	rm -rf $(RSP_HANDOFF_DIR) $(RSP_HANDOFF_WORK)
	mkdir -p $(addprefix $(RSP_HANDOFF_DIR)/,gds lef lib netlist spef sdc) $(RSP_HANDOFF_WORK)/rsp_engine/abstract

# Engine: its abstract's own script, one corner to a session, on the final database. The
# views must equal those that the top was built against.
	for corner in SS FF; do \
	  $(RSP_HANDOFF_ENGINE_RUN) RUN_SCRIPT=$(CURDIR)/flow/rsp_engine/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DATABASE=$(RSP_HANDOFF_ENGINE_RESULTS)/6_final.odb \
	    ABSTRACT_DIR=$(RSP_HANDOFF_WORK)/rsp_engine/abstract || exit 1; \
	done
	for view in rsp_engine_SS.lib rsp_engine_FF.lib rsp_engine.lef; do \
	  cmp -s $(RSP_HANDOFF_WORK)/rsp_engine/abstract/$$view $(RSP_ENGINE_ABSTRACT)/$$view || \
	    { echo "handoff: $$view of the final engine differs from $(RSP_ENGINE_ABSTRACT)/$$view, which the top was built against"; exit 1; }; \
	done
	cp $(RSP_HANDOFF_WORK)/rsp_engine/abstract/rsp_engine_{SS,FF}.lib $(RSP_HANDOFF_DIR)/lib/
	cp $(RSP_HANDOFF_WORK)/rsp_engine/abstract/rsp_engine.lef $(RSP_HANDOFF_DIR)/lef/

# Netlists, the top's LEF, and the layout
	$(RSP_HANDOFF_ENGINE_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_DATABASE=$(RSP_HANDOFF_ENGINE_RESULTS)/6_final.odb
	$(RSP_HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_DATABASE=$(RSP_HANDOFF_TOP_RESULTS)/6_final.odb
	cp $(RSP_HANDOFF_ENGINE_RESULTS)/6_final.spef $(RSP_HANDOFF_DIR)/spef/rsp_engine.spef
	cp $(RSP_HANDOFF_TOP_RESULTS)/6_final.spef $(RSP_HANDOFF_DIR)/spef/rsp_top.spef
	cp $(RSP_HANDOFF_TOP_RESULTS)/6_final.gds $(RSP_HANDOFF_DIR)/gds/rsp_top.gds
	cp constraints/rsp_top.{func,shift}.sdc constraints/rsp_engine.{func,shift}.sdc $(RSP_HANDOFF_DIR)/sdc/

# Timing on the delivered netlists and parasitics, one corner to a session: the mean clock
# arrivals under the functional constraints, then the top's timing views. Those are written,
# as the engine's abstract is, without driving cells and derates: write_timing_model would
# count an input's driving cell into every arc, and the chip's timing derates the arcs again.
	{ echo 'set scan_enable_free 1'; grep -Ev '^(set_driving_cell|set_timing_derate) ' constraints/rsp_top.func.sdc; } \
	  > $(RSP_HANDOFF_WORK)/rsp_top.views.sdc
	for corner in SS FF; do \
	  $(RSP_HANDOFF_ENGINE_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=arrival_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(CURDIR)/constraints/rsp_engine.func.sdc && \
	  $(RSP_HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=arrival_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(CURDIR)/constraints/rsp_top.func.sdc && \
	  $(RSP_HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=liberty_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(RSP_HANDOFF_WORK)/rsp_top.views.sdc \
	    HANDOFF_LIBERTY=$(RSP_HANDOFF_DIR)/lib/rsp_top_$$corner.lib || exit 1; \
	done

# Layout check and manifest
	$(PYTHON) scripts/handoff_manifest.py --views $(RSP_HANDOFF_DIR) --work $(RSP_HANDOFF_WORK) \
	  --top-results $(RSP_HANDOFF_TOP_RESULTS) --engine-results $(RSP_HANDOFF_ENGINE_RESULTS)
