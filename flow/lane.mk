# ===========================================================================
# lane.mk  Build targets of the lane partition
# ===========================================================================
include flow/common/cells.mk

LANE_WORK    := $(abspath build/lane)
LANE_VIEWS   := $(LANE_WORK)/views
LANE_FLOW     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
                WORK_HOME=$(LANE_WORK) NUM_CORES=6
LANE_PR       = $(LANE_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# Views come from the routed lane unless a stage is named, for example
# LANE_VIEW_SOURCE=3_place for an early abstract, or LANE_VIEW_VARIANT=eco
# for the lane after its ECO.
LANE_VIEW_SOURCE  ?= 6_final
LANE_VIEW_VARIANT ?= base

.PHONY: lane-synth lane-place lane lane-views

lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE_SYNTH)' synth

lane-place: lane-synth
	$(LANE_PR) place
	$(LANE_PR) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check_placed CHECK_STAGE=3_place

lane: lane-place
	$(LANE_PR) cts
	$(LANE_PR) route
	$(LANE_PR) finish

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output.
lane-views:
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  $(LANE_PR) FLOW_VARIANT=$(LANE_VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/lane/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEWS) LANE_VIEWS=1 || exit 1; \
	done

# Timing ECO on the routed lane, with its extracted parasitics (sign-off's
# parasitics/SS.spef and FF.spef serve too). Its database and GDS go to the
# variant 'eco'.
LANE_ECO_SPEF_SLOW ?= $(LANE_WORK)/results/asap7/vrob_lane/base/6_final.spef
LANE_ECO_SPEF_FAST ?= $(LANE_WORK)/results/asap7/vrob_lane/base/6_final.spef

.PHONY: lane-eco
lane-eco:
	$(LANE_PR) run RUN_SCRIPT=$(abspath flow/lane/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$(abspath $(LANE_ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(LANE_ECO_SPEF_FAST)) \
	  ECO_RESULTS_DIR=$(LANE_WORK)/results/asap7/vrob_lane/eco
	$(LANE_PR) FLOW_VARIANT=eco do-6_report do-gds
