# ===========================================================================
# config.mk  ORFS configuration of the lane partition
# ===========================================================================
LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(LANE_DIR)/../..)

export DESIGN_NAME     = vrob_lane
export DESIGN_NICKNAME = vrob_lane

include $(REPO_DIR)/flow/common/settings.mk

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------
LANE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPO_DIR)/designs/vrob_lane.json"))["files"]))')

export VERILOG_FILES = $(addprefix $(REPO_DIR)/,$(LANE_SOURCES))
export SDC_FILE      = $(REPO_DIR)/constraints/vrob_lane/func.sdc
export FUNC_SDC      = $(REPO_DIR)/constraints/vrob_lane/func_flow.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline, with a four-row core margin
export DIE_AREA  = 0 0 55.08 172.8
export CORE_AREA = 1.08 1.08 54.0 171.72

export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(LANE_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LANE_DIR)/pins.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.62

# Repair aims 20% inside the slew and load limits, because extraction found
# 45 slew and one load miss that the estimates had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Every clock gate is copied for each group of at most seven nearby
# registers, so no gate needs a tree below it.
export CLOCK_GATE_SPLIT = 7

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER  = M6
export CLOCK_TRUNK_LAYERS = M5-M6

export POST_DETAIL_ROUTE_TCL = $(REPO_DIR)/flow/common/post_detail_route.tcl

# The kit has no antenna rules and no diode. The repair step's placement
# check would also fail on every cell under the held clock trunks (DPL-0010).
export SKIP_ANTENNA_REPAIR = 1
