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
