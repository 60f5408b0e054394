# ===========================================================================
# config.mk  ORFS configuration of the vrob top level
# ===========================================================================
TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME     = vrob
export DESIGN_NICKNAME = vrob

include $(REPO_DIR)/flow/common/settings.mk
export COMMON_DIR

# ---------------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------------
LANE_VIEWS ?= $(REPO_DIR)/build/lane/views
LANE_GDS   ?= $(REPO_DIR)/build/lane/results/asap7/vrob_lane/eco/6_final.gds

export ADDITIONAL_LEFS        += $(LANE_VIEWS)/vrob_lane.lef
export ADDITIONAL_LIBS        += $(LANE_VIEWS)/vrob_lane_slow.lib
export ADDITIONAL_SLOW_LIBS    = $(LANE_VIEWS)/vrob_lane_slow.lib
export ADDITIONAL_TYPICAL_LIBS = $(LANE_VIEWS)/vrob_lane_typical.lib
export ADDITIONAL_FAST_LIBS    = $(LANE_VIEWS)/vrob_lane_fast.lib
export ADDITIONAL_GDS          = $(LANE_GDS)

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------
# The lane is a black box from its Liberty, so its RTL stays out of the list
TOP_SOURCES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(REPO_DIR)/designs/vrob.json"))["files"] if not f.startswith("rtl/lane/") and "status_ram" not in f))')

export VERILOG_FILES = $(addprefix $(REPO_DIR)/,$(TOP_SOURCES))
export SDC_FILE      = $(REPO_DIR)/constraints/vrob/func.sdc
export FUNC_SDC      = $(REPO_DIR)/constraints/vrob/func_flow.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The eight spine segments register the same broadcast inputs, and flat
# synthesis would merge them into one set of flops, so each segment keeps
# its module (under the name that the elaboration gives it). The commit,
# dispatch input and restart units keep theirs too, so that their cells
# carry the unit's name for the east column fence.
SPINE_SEGMENTS := $(foreach lane,0 1 2 3 4 5 6 7,vrob_spine_segment$$vrob.g_lane[$(lane)].u_segment)
EAST_UNITS     := vrob_commit$$vrob.u_commit vrob_dispatch_input$$vrob.u_dispatch_input \
                  vrob_restart$$vrob.u_restart
export SYNTH_KEEP_MODULES = $(SPINE_SEGMENTS) $(EAST_UNITS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline, lane row, channels and M7 bands come from floorplan.py
export TOP_FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
include $(TOP_FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL = $(TOP_DIR)/footprint.tcl
export PDN_TCL       = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL  = $(TOP_DIR)/m7_reserve.tcl

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains 0 to 31 run through the lanes
export SCAN_CHAINS      = 4
export SCAN_FIRST_CHAIN = 32
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.45

# The commit, dispatch input and restart units are fenced to the east column
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/fences.tcl
export PRE_DETAIL_PLACE_TCL         = $(TOP_DIR)/pre_detail_place.tcl

# The lanes block M1 to M6 over two thirds of the core, so the placer's
# congestion estimate counts most tiles as full and its routability loop only
# spreads the spine. The strips are checked at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The stock reports take minutes a stage at this size
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export TOP_DIR
export REPO_DIR
export PRE_CTS_TCL  = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Flat timing over both levels reads hold about 4 ps worse than the flow,
# which times the lanes through their views, so repair keeps 10 ps
export HOLD_SLACK_MARGIN = 10

# Slew and load repair keep a margin, as in the lane: routed and extracted
# nets came out over the limits that the global route's estimate had met
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER      = M7
export CLOCK_TRUNK_LAYERS     = M6-M7
export PRE_DETAIL_ROUTE_TCL   = $(TOP_DIR)/trunk_guides.tcl
export POST_DETAIL_ROUTE_TCL  = $(REPO_DIR)/flow/common/post_detail_route.tcl
export PRE_FINAL_REPORT_TCL   = $(TOP_DIR)/final_rc.tcl

# Trunk pin windows of 1 um square
# Within the lane's windows (the pin and 0.3 um, 0.9 um at most) the trunks
# alone kept 27 markers, mostly M5 wires at a window's edge below an M6
# supply pair. With 1 um windows, which the escape rule still allows, 10
# were left.
export CLOCK_TRUNK_WINDOW     = 0.5 1.0

# Those 10 stayed from the fourth pass on while the router grew past 8 GB,
# so the trunks alone stop after ten passes.
export CLOCK_TRUNK_ITERATIONS = 10

# The kit has no antenna rules or diode, and the repair step's placement
# check fails on every cell under the held trunks (DPL-0010).
export SKIP_ANTENNA_REPAIR    = 1

# The stock repair of this stage legalises with no hook in between, so a
# repair buffer that lands over a lane finds no row. The same repair runs in
# the stage's last hook instead, with the lane overlap cleared first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/post_global_route.tcl
