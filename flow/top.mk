# ===========================================================================
# top.mk  Build targets of the vrob top level
# ===========================================================================
include flow/common/cells.mk

TOP_WORK      := $(abspath build/top)
TOP_VARIANT   ?= base
TOP_CORES     ?= 4
TOP_LANE      ?= $(abspath build/lane/views)
TOP_FLOORPLAN := $(TOP_WORK)/floorplan/$(TOP_VARIANT)
TOP_RESULTS   := $(TOP_WORK)/results/asap7/vrob/$(TOP_VARIANT)

TOP_LANE_VIEWS := $(TOP_LANE)/vrob_lane.lef $(TOP_LANE)/vrob_lane_slow.lib \
                  $(TOP_LANE)/vrob_lane_typical.lib $(TOP_LANE)/vrob_lane_fast.lib

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
           TOP_FLOORPLAN_DIR=$(TOP_FLOORPLAN) LANE_VIEWS=$(TOP_LANE)
TOP_PR   = $(TOP_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: top-synth top-place top

# ---------------------------------------------------------------------------
# Floorplan figures from the lane abstract
# ---------------------------------------------------------------------------
$(TOP_FLOORPLAN)/floorplan.mk: flow/top/floorplan.py $(TOP_LANE)/vrob_lane.lef
	python3 flow/top/floorplan.py $(TOP_LANE)/vrob_lane.lef $(TOP_FLOORPLAN)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
top-synth: $(TOP_LANE_VIEWS) $(TOP_FLOORPLAN)/floorplan.mk
	$(TOP_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE_SYNTH)' synth

top-place: top-synth
	$(TOP_PR) place
	$(TOP_PR) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check_placed CHECK_STAGE=3_place

top: top-place
	$(TOP_PR) cts
	$(TOP_PR) route
	$(TOP_PR) finish
