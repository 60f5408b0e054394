# ===========================================================================
# Makefile  Grison-VROB build, test and sign-off
# ===========================================================================
SHELL        := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

# Shared settings
BUILD        ?= build
SIGNOFF_JOBS ?= 6

# A new checkout would date every source after a surviving build folder, so
# unmodified files first get their last commit's time
RESTAMP := $(shell python3 scripts/restamp.py)

include flow/lane.mk
include flow/top.mk
include model/model.mk

# ---------------------------------------------------------------------------
# Everything from committed files
# ---------------------------------------------------------------------------
.PHONY: all views signoff test ci

all: views

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff

views: lane lane-views top
	mkdir -p $(HANDOFF)/vrob_lane $(HANDOFF)/vrob
	cp $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(HANDOFF)/vrob_lane/
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/vrob_lane/
	cp $(LANE_VIEWS)/vrob_lane.lef $(LANE_VIEWS)/vrob_lane_*.lib $(HANDOFF)/vrob_lane/
	cat constraints/vrob_lane/func_case.sdc constraints/vrob_lane/func.sdc > $(HANDOFF)/vrob_lane/vrob_lane_func.sdc
	cp constraints/vrob_lane/shift.sdc $(HANDOFF)/vrob_lane/vrob_lane_shift.sdc
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(HANDOFF)/vrob/
	cat constraints/vrob/func_case.sdc constraints/vrob/func.sdc > $(HANDOFF)/vrob/vrob_func.sdc
	cp constraints/vrob/shift.sdc $(HANDOFF)/vrob/vrob_shift.sdc
	$(MAKE) top-views TOP_VIEW_DIR=$(abspath $(HANDOFF)/vrob)

# ---------------------------------------------------------------------------
# Sign-off of every level, from a clean checkout
# ---------------------------------------------------------------------------
signoff: views
	signoff run signoff/vrob_lane.toml -j $(SIGNOFF_JOBS)
	openroad -python -exit scripts/check_yield_rules.py -- $(LANE_RESULTS)/6_final.odb \
	  --clocks vclk --trunk-layers M5,M6
	openroad -python -exit scripts/check_cells.py -- $(LANE_RESULTS)/6_final.odb
	scripts/scan_shift.sh --final lane
	signoff run signoff/vrob.toml -j $(SIGNOFF_JOBS)
	$(MAKE) top-checks
	TOP_VARIANT=eco scripts/scan_shift.sh --final top
	scripts/four_state.sh

# ---------------------------------------------------------------------------
# Function checks run on every landing
# ---------------------------------------------------------------------------
test:
	signoff run signoff/vrob.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/vrob-function -j $(SIGNOFF_JOBS)

ci:
	bash .ci/run

# ---------------------------------------------------------------------------
# Reset, scan and floorplan checks
# ---------------------------------------------------------------------------
.PHONY: four-state scan-shift check-floorplan

four-state:
	scripts/four_state.sh

scan-shift:
	scripts/scan_shift.sh lane top

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(LANE_BASE_RESULTS)/3_3_place_gp.odb
