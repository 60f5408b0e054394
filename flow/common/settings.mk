# ===========================================================================
# settings.mk  ORFS settings shared by the lane and the top
# ===========================================================================
COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to repair.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps against the slow corner. Placement and later stages repair
# both corners in one session.
export CORNER  = WC
export CORNERS = slow fast

STATUS_RAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STATUS_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS += $(STATUS_RAM_LEF)
export ADDITIONAL_LIBS += $(STATUS_RAM_LIB)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS) $(STATUS_RAM_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS) $(STATUS_RAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS) $(STATUS_RAM_LIB)

# The status memories have no GDS of their own.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock adder map and ABC's pass inside synth gave slow carry chains.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_DETAIL_PLACE_TCL  = $(COMMON_DIR)/yield_rules.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/post_detail_place.tcl
export PRE_CTS_TCL           = $(COMMON_DIR)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/pre_global_route.tcl

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
export SCAN_CHAINS ?= 4
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_GATE_DIRECT  = 16
export CLOCK_SPLIT_BUFFER = BUFx4_ASAP7_75t_L

# Repair after the tree runs in POST_CTS_TCL, once the port budgets follow
# the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
export TNS_END_PERCENT    = 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export FASTROUTE_TCL     = $(COMMON_DIR)/fastroute.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS          ?= 0
export WRITE_ODB_AND_SDC_EACH_STAGE  = 1
export POST_FINAL_REPORT_TCL         = $(COMMON_DIR)/final_corners.tcl
