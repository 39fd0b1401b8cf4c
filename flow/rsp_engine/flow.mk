# Reassembly engine partition: synthesis to GDS and its abstract

RSP_ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
RSP_ENGINE_WORK ?= build/rsp_engine
RSP_ENGINE_CORES ?= 6

RSP_ENGINE_RESULTS = $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/results/asap7/rsp_engine/base
RSP_ENGINE_MAKE = cd $(RSP_ENGINE_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RSP_ENGINE_ROOT)/flow/rsp_engine/config.mk \
	WORK_HOME=$(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK) \
	NUM_CORES=$(RSP_ENGINE_CORES)

.PHONY: rsp_engine-synth rsp_engine-floorplan rsp_engine-place rsp_engine-cts rsp_engine-grt rsp_engine-route \
	rsp_engine-final rsp_engine-abstract rsp_engine-images rsp_engine-images-final

rsp_engine-synth:
	$(RSP_ENGINE_MAKE) synth

rsp_engine-floorplan:
	$(RSP_ENGINE_MAKE) floorplan

rsp_engine-place:
	$(RSP_ENGINE_MAKE) place
	cp $(RSP_ENGINE_RESULTS)/3_place.odb $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/placed.odb

# Later stages start again from the database that the stage before saved.
rsp_engine-cts:
	$(RSP_ENGINE_MAKE) do-cts

# Global routing stops here, so that its congestion map is read before detailed
# routing starts.
rsp_engine-grt:
	$(RSP_ENGINE_MAKE) do-5_1_grt

rsp_engine-route:
	$(RSP_ENGINE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

rsp_engine-final:
	$(RSP_ENGINE_MAKE) do-finish
	$(RSP_ENGINE_MAKE) do-gds

# Each corner's view is written in a session of its own, since with several
# corners loaded every view gets the slow clock-to-output.
rsp_engine-abstract: rsp_engine-place
	mkdir -p $(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/abstract
	for corner in SS FF TT; do \
	  $(RSP_ENGINE_MAKE) run RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/abstract || exit 1; \
	done

rsp_engine-images: rsp_engine-place
	$(RSP_ENGINE_MAKE) run RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/images.tcl \
	  RUN_LOG_NAME_STEM=images IMAGE_DIR=$(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/images IMAGE_STAGE=place

rsp_engine-images-final:
	$(RSP_ENGINE_MAKE) run RUN_SCRIPT=$(RSP_ENGINE_ROOT)/flow/rsp_engine/images.tcl \
	  RUN_LOG_NAME_STEM=images_final IMAGE_DIR=$(RSP_ENGINE_ROOT)/$(RSP_ENGINE_WORK)/images IMAGE_STAGE=final
