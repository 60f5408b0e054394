# ===========================================================================
# lane.mk  Build targets of the lane partition
# ===========================================================================
include flow/common/cells.mk

LANE_WORK    := $(abspath build/lane)
LANE_VIEWS   := $(LANE_WORK)/views
# Flow threads, pinned: a run repeats exactly only at the same count
LANE_CORES   ?= 8
LANE_FLOW     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/lane/config.mk) \
                WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_CORES)
LANE_PR       = $(LANE_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# The routed lane is the database after its ECO stage (variant 'eco'). The
# flow's own stages write to the variant 'base'.
LANE_BASE_RESULTS := $(LANE_WORK)/results/asap7/vrob_lane/base
LANE_RESULTS      := $(LANE_WORK)/results/asap7/vrob_lane/eco

# Views come from the lane after its ECO unless a stage and variant are
# named, for example LANE_VIEW_SOURCE=3_place LANE_VIEW_VARIANT=base for an
# early abstract.
LANE_VIEW_SOURCE  ?= 6_final
LANE_VIEW_VARIANT ?= eco

.PHONY: lane-synth lane-place lane lane-views

lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(ASAP7_DONT_USE_SYNTH)' synth

lane-place: lane-synth
	$(LANE_PR) place
	$(LANE_PR) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_check_placed CHECK_STAGE=3_place

# The tree step routes and holds the clock trunks. Trunks whose pin escapes
# run past the yield rule's 1 um are routed again alone, a round a session,
# since the router reads the database once a session. A round writes the
# tree database only when it leaves fewer such trunks, so that make is not
# started again by a round that mends nothing.
lane: lane-place
	$(LANE_PR) cts
	for round in 1 2 3; do \
	  $(LANE_PR) run RUN_SCRIPT=$(abspath flow/common/trunk_escapes.tcl) RUN_LOG_NAME_STEM=4_2_trunk_escapes_$$round || exit 1; \
	done
	$(LANE_PR) route
	$(LANE_PR) finish
	scripts/gds_timestamps.py $(LANE_BASE_RESULTS)/6_final.gds
	$(MAKE) lane-eco

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The fast view is written last and
# stands for all four files. The top's synthesis reads the views, so views
# written again would rebuild the top.
lane-views: $(LANE_VIEWS)/vrob_lane_fast.lib

$(LANE_VIEWS)/vrob_lane_fast.lib: $(LANE_WORK)/results/asap7/vrob_lane/$(LANE_VIEW_VARIANT)/$(LANE_VIEW_SOURCE).odb \
                                  flow/lane/views.tcl constraints/vrob_lane/func_flow.sdc constraints/vrob_lane/func.sdc
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  $(LANE_PR) FLOW_VARIANT=$(LANE_VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/lane/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEWS) LANE_VIEWS=1 || exit 1; \
	done

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
# Timing and electrical repair on the routed lane with its extracted
# parasitics. Sign-off's parasitics/SS.spef and FF.spef serve too. The
# first attempt reroutes only the nets that moved. When its detailed route
# stops on a pin without an access point (DRT-1231), the second attempt
# reroutes every net but the clock trunks on the kept global routes. A last
# session routes every net again beside the trunks as ordinary wires
# (eco_route.tcl). KLayout dates the library and every cell when it writes
# the GDS, so the dates are cleared to give equal files from equal databases.
LANE_ECO_SPEF_SLOW ?= $(LANE_BASE_RESULTS)/6_final.spef
LANE_ECO_SPEF_FAST ?= $(LANE_BASE_RESULTS)/6_final.spef
LANE_ECO           = $(LANE_PR) run RUN_SCRIPT=$(abspath flow/lane/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
                     ECO_SPEF_SLOW=$(abspath $(LANE_ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(LANE_ECO_SPEF_FAST)) \
                     ECO_RESULTS_DIR=$(LANE_RESULTS)

.PHONY: lane-eco
lane-eco: $(LANE_RESULTS)/6_final.odb

$(LANE_RESULTS)/6_final.odb: $(LANE_BASE_RESULTS)/6_final.odb flow/lane/eco.tcl flow/lane/eco_route.tcl
	$(LANE_ECO) ECO_REROUTE=touched || $(LANE_ECO) ECO_REROUTE=all
	$(LANE_PR) run RUN_SCRIPT=$(abspath flow/lane/eco_route.tcl) RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_RESULTS_DIR=$(LANE_RESULTS)
	$(LANE_PR) FLOW_VARIANT=eco do-6_report do-gds || { rm -f $@; exit 1; }
	scripts/gds_timestamps.py $(LANE_RESULTS)/6_final.gds || { rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
# Memory column, placed cells and clock trunks of the routed lane, at 6
# pixels a micron. The database is named, not made a prerequisite, so that
# the picture never starts the ECO stage.
LANE_PICTURE ?= runs/lane_layout.png

.PHONY: lane-picture
lane-picture:
	openroad -python -exit flow/common/layout_png.py -- $(LANE_RESULTS)/6_final.odb $(LANE_PICTURE) 6
