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

.PHONY: handoff

views: lane lane-views top handoff

handoff:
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
# scripts/signoff_all.sh builds both levels, runs 'signoff' at each with
# --record (SIGNOFF_RECORD= leaves runs/signoff.csv alone) and the project's
# own checks, and writes each step's log and time and the run's wall time to
# build/signoff_all.
export SIGNOFF_JOBS
SIGNOFF_RECORD ?= --record
export SIGNOFF_RECORD

.PHONY: lane-rules lane-cells

signoff:
	scripts/signoff_all.sh

# Own checks on the final lane: trunk layers and padding; cell shares and
# utilisation
lane-rules:
	openroad -python -exit scripts/check_yield_rules.py -- $(LANE_RESULTS)/6_final.odb \
	  --clocks vclk --trunk-layers M5,M6

lane-cells:
	openroad -python -exit scripts/check_cells.py -- $(LANE_RESULTS)/6_final.odb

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
