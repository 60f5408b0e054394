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

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MAX_ROUTING_LAYER  = M6
export CLOCK_TRUNK_LAYERS = M5-M6
