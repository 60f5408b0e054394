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
LANE_GDS   ?= $(REPO_DIR)/build/lane/results/asap7/vrob_lane/base/6_final.gds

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
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Hold at the lanes' writeback pins follows the lanes' own clock skew, and a
# margin of 15 ps there took the repair past its buffer limit
export HOLD_SLACK_MARGIN = 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER    = M7
export CLOCK_TRUNK_LAYERS   = M6-M7
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/trunk_guides.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
