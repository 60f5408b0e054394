# ===========================================================================
# Makefile  Grison-VROB build, test and sign-off
# ===========================================================================
SHELL        := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

# Shared settings
BUILD        ?= build
SIGNOFF_JOBS ?= 6

include flow/lane.mk
include flow/top.mk
include model/model.mk

# ---------------------------------------------------------------------------
# Everything from committed files
# ---------------------------------------------------------------------------
.PHONY: all views signoff test ci

all: views

# ---------------------------------------------------------------------------
# Function checks run on every landing
# ---------------------------------------------------------------------------
test:
	signoff run signoff/vrob.toml --only lock,design,bench,mutants --out $(BUILD)/ci/vrob-function -j $(SIGNOFF_JOBS)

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
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(LANE_RESULTS)/3_3_place_gp.odb
