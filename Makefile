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
include eco/head_timer.mk

# ---------------------------------------------------------------------------
# Everything from committed files
# ---------------------------------------------------------------------------
.PHONY: all views signoff test ci

all: views

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
# The reports come from each level's sign-off folder, which must have judged
# the GDS that is handed over ('make signoff' writes both). LANE_RUN and
# TOP_RUN name the runs in the manifest, for example LANE_RUN="lane run 11".
HANDOFF      := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF)/vrob_lane
HANDOFF_TOP  := $(HANDOFF)/vrob
LANE_RUN     ?= lane build in $(LANE_WORK)
TOP_RUN      ?= top build in $(TOP_WORK)

# Sign-off's constraints of each mode
LANE_FUNC_SDC  := constraints/vrob_lane/func_case.sdc constraints/vrob_lane/func.sdc
LANE_SHIFT_SDC := constraints/vrob_lane/shift.sdc
TOP_FUNC_SDC   := constraints/vrob/func_case.sdc constraints/vrob/func.sdc
TOP_SHIFT_SDC  := constraints/vrob/shift.sdc

# Clock arrivals behind the budgets, per corner
# Both modes take the functional mode's arrivals. Sign-off's shift-mode mean
# equals the functional one, which handoff_sdc.py checks within 0.5 ps. With
# scan_en held at 1, OpenSTA on the kit's Liberty passes no rising clock edge
# through the clock gates and measured a shift-mode vclk mean of 260.25 ps at
# SS on lane run 16, against 281.44 ps in the functional mode.
# Arguments: flow command, sign-off folder, functional SDC, hand-off folder.
define handoff-arrivals
for corner in SS TT FF; do \
  $(1) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath scripts/handoff_arrivals.tcl) \
    RUN_LOG_NAME_STEM=arrivals_$$corner ARRIVAL_MODE=func ARRIVAL_CORNER=$$corner \
    ARRIVAL_SIGNOFF=$(abspath $(2)) ARRIVAL_SDC="$(abspath $(3))" \
    ARRIVAL_TABLE=$(abspath $(4))/reports/clock_arrivals.tsv || exit 1; \
done
endef

# Each hand-off SDC against the committed SDC of its mode, at every corner,
# on the same layout and parasitics: one single-threaded session for each
# SDC, mode and corner, HANDOFF_JOBS at a time, then every port's worst
# setup and hold slack compared.
# Arguments: flow command, sign-off folder, functional SDC, shift SDC,
# hand-off folder, level.
HANDOFF_SLACKS := $(BUILD)/checks/handoff_sdc
HANDOFF_JOBS   ?= 6

define handoff-compare
rm -rf $(HANDOFF_SLACKS)/$(6)
mkdir -p $(HANDOFF_SLACKS)/$(6)
sessions=""; \
for corner in SS TT FF; do \
  for mode in func shift; do \
    for source in committed handoff; do \
      case $$mode,$$source in \
        func,committed)  sdc="$(abspath $(3))" ;; \
        shift,committed) sdc="$(abspath $(4))" ;; \
        *)               sdc=$(abspath $(5))/sdc/$(6)_$${mode}_$$corner.sdc ;; \
      esac; \
      while [ $$(jobs -rp | wc -l) -ge $(HANDOFF_JOBS) ]; do wait -n; done; \
      session=$${mode}_$${corner}_$$source; \
      $(1) FLOW_VARIANT=eco NUM_CORES=1 run RUN_SCRIPT=$(abspath scripts/handoff_port_slack.tcl) \
        RUN_LOG_NAME_STEM=port_slack_$$session SLACK_MODE=$$mode SLACK_CORNER=$$corner \
        SLACK_SOURCE=$$source SLACK_SIGNOFF=$(abspath $(2)) SLACK_SDC="$$sdc" \
        SLACK_TABLE=$(abspath $(HANDOFF_SLACKS))/$(6)/$$session.tsv \
        > $(HANDOFF_SLACKS)/$(6)/$$session.log 2>&1 & \
      sessions="$$sessions $$!:$$session"; \
    done; \
  done; \
done; \
failed=0; \
for entry in $$sessions; do \
  wait $${entry%%:*} || { echo "handoff: port slack session $${entry#*:} failed, see $(HANDOFF_SLACKS)/$(6)/$${entry#*:}.log"; failed=1; }; \
done; \
exit $$failed
scripts/handoff_sdc_compare.py --level $(6) --slacks $(HANDOFF_SLACKS)/$(6)/*.tsv --out $(5)/reports/sdc_compare.tsv
endef

.PHONY: handoff handoff-lane handoff-top

# Release 1.4 hands over the lane of release 1.3 and the top after the head
# timer ECO, with the ECO's sign-off folder behind the top's reports.
# 'make handoff' alone still hands over the release 1.3 top.
RELEASE_TOP_FINAL   := $(HEAD_TIMER_RESULTS)
RELEASE_TOP_SIGNOFF := build/signoff/vrob_head_timer

.PHONY: handoff-release

views: lane lane-views top head-timer handoff-release

handoff-release:
	$(MAKE) handoff TOP_FINAL=$(RELEASE_TOP_FINAL) TOP_VIEW_VARIANT=head_timer TOP_SIGNOFF=$(RELEASE_TOP_SIGNOFF) \
	  LANE_RUN="$(LANE_RUN)" TOP_RUN="head timer ECO, $(TOP_RUN)"

handoff: handoff-lane handoff-top
	scripts/handoff_manifest.py --out $(HANDOFF) --level vrob_lane "$(LANE_RUN)" --level vrob "$(TOP_RUN)" \
	  --source vrob_lane $(LANE_RESULTS)/6_final.odb --source vrob $(TOP_FINAL)/6_final.odb

handoff-lane:
	test $(LANE_VIEWS)/vrob_lane.lef -nt $(LANE_RESULTS)/6_final.odb || \
	  { echo "handoff: the lane views are older than its database, run make lane-views"; exit 1; }
	rm -rf $(HANDOFF_LANE)
	mkdir -p $(HANDOFF_LANE)
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF_LANE)/vrob_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF_LANE)/vrob_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF_LANE)/vrob_lane.spef
	cp $(LANE_VIEWS)/vrob_lane.lef $(LANE_VIEWS)/vrob_lane_slow.lib $(LANE_VIEWS)/vrob_lane_typical.lib \
	  $(LANE_VIEWS)/vrob_lane_fast.lib $(HANDOFF_LANE)/
	mkdir -p $(HANDOFF_LANE)/reports
	$(call handoff-arrivals,$(LANE_PR),$(LANE_SIGNOFF),$(LANE_FUNC_SDC),$(HANDOFF_LANE))
	scripts/handoff_sdc.py --level vrob_lane --mode func --report $(LANE_SIGNOFF)/report.json \
	  --arrivals $(HANDOFF_LANE)/reports/clock_arrivals.tsv --run "$(LANE_RUN)" --out $(HANDOFF_LANE)/sdc \
	  $(LANE_FUNC_SDC)
	scripts/handoff_sdc.py --level vrob_lane --mode shift --arrival-mode func --report $(LANE_SIGNOFF)/report.json \
	  --arrivals $(HANDOFF_LANE)/reports/clock_arrivals.tsv --run "$(LANE_RUN)" --out $(HANDOFF_LANE)/sdc \
	  $(LANE_SHIFT_SDC)
	$(call handoff-compare,$(LANE_PR),$(LANE_SIGNOFF),$(LANE_FUNC_SDC),$(LANE_SHIFT_SDC),$(HANDOFF_LANE),vrob_lane)
	scripts/handoff_reports.py --level vrob_lane --run "$(LANE_RUN)" --signoff $(LANE_SIGNOFF) \
	  --gds $(HANDOFF_LANE)/vrob_lane.gds --odb $(LANE_RESULTS)/6_final.odb --out $(HANDOFF_LANE)/reports \
	  --rules-args "--clocks vclk --trunk-layers M5,M6"

handoff-top:
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF_TOP)/vrob.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF_TOP)/vrob.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF_TOP)/vrob.spef
	$(MAKE) top-views TOP_VIEW_DIR=$(abspath $(HANDOFF_TOP))
	mkdir -p $(HANDOFF_TOP)/reports
	$(call handoff-arrivals,$(TOP_PR),$(TOP_SIGNOFF),$(TOP_FUNC_SDC),$(HANDOFF_TOP))
	scripts/handoff_sdc.py --level vrob --config $(notdir $(TOP_SIGNOFF)) --mode func --report $(TOP_SIGNOFF)/report.json \
	  --arrivals $(HANDOFF_TOP)/reports/clock_arrivals.tsv --run "$(TOP_RUN)" --out $(HANDOFF_TOP)/sdc \
	  $(TOP_FUNC_SDC)
	scripts/handoff_sdc.py --level vrob --config $(notdir $(TOP_SIGNOFF)) --mode shift --arrival-mode func --report $(TOP_SIGNOFF)/report.json \
	  --arrivals $(HANDOFF_TOP)/reports/clock_arrivals.tsv --run "$(TOP_RUN)" --out $(HANDOFF_TOP)/sdc \
	  $(TOP_SHIFT_SDC)
	$(call handoff-compare,$(TOP_PR),$(TOP_SIGNOFF),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(HANDOFF_TOP),vrob)
	scripts/handoff_reports.py --level vrob --config $(notdir $(TOP_SIGNOFF)) --run "$(TOP_RUN)" --signoff $(TOP_SIGNOFF) \
	  --gds $(HANDOFF_TOP)/vrob.gds --odb $(TOP_FINAL)/6_final.odb --out $(HANDOFF_TOP)/reports \
	  --rules-args "--clocks vclk,cfg_clk --trunk-layers M6,M7 --partitions vrob_lane --reserve-m7" \
	  --lef $(HANDOFF_TOP)/vrob.lef --bands $(TOP_FLOORPLAN)/floorplan.tcl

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

.PHONY: lane-rules lane-cells hold-buffers

signoff:
	scripts/signoff_all.sh

# Own checks on the final lane: trunk layers and padding; cell shares and
# utilisation
lane-rules:
	openroad -python -exit scripts/check_yield_rules.py -- $(LANE_RESULTS)/6_final.odb \
	  --clocks vclk --trunk-layers M5,M6

lane-cells:
	openroad -python -exit scripts/check_cells.py -- $(LANE_RESULTS)/6_final.odb

# Delay cells of both final databases by endpoint class, and over the block
# with its eight lanes
HOLD_REPORTS := $(BUILD)/hold_buffers

hold-buffers:
	mkdir -p $(HOLD_REPORTS)
	openroad -python -exit scripts/hold_buffers.py -- $(LANE_RESULTS)/6_final.odb > $(HOLD_REPORTS)/vrob_lane.txt
	openroad -python -exit scripts/hold_buffers.py -- $(TOP_FINAL)/6_final.odb > $(HOLD_REPORTS)/vrob.txt
	grep FIGURE $(HOLD_REPORTS)/vrob_lane.txt $(HOLD_REPORTS)/vrob.txt
	python3 scripts/hold_buffers.py --block $(HOLD_REPORTS)/vrob_lane.txt $(HOLD_REPORTS)/vrob.txt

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
.PHONY: four-state scan-shift check-floorplan reset-reach

four-state:
	scripts/four_state.sh

# Flops that an asynchronously asserted reset reaches without forcing them,
# on both tops and on the lane alone, whose lane_reset counts as such a reset
RESET_REACH := $(BUILD)/checks/reset_reach

reset-reach: $(HEAD_TIMER)/copy.done
	status=0; \
	python3 scripts/reset_reach.py --out $(RESET_REACH)/vrob || status=1; \
	python3 scripts/reset_reach.py --design designs/vrob_lane.json --async-input lane_reset \
	  --out $(RESET_REACH)/vrob_lane || status=1; \
	python3 scripts/reset_reach.py --design designs/vrob_head_timer.json --replace build/eco/head_timer/=$(HEAD_TIMER)/ \
	  --out $(RESET_REACH)/vrob_head_timer || status=1; \
	exit $$status

# The same check on a copy whose vrst_n and cfg_rst_n synchronisers set both
# stages asynchronously, so that every register behind them samples the
# asynchronous assertion. Passes only when the check fails there for that
# reason and no other.
RESET_REACH_BAD := $(BUILD)/checks/reset_reach_bad

.PHONY: reset-reach-bad
reset-reach-bad:
	rm -rf $(RESET_REACH_BAD)
	mkdir -p $(RESET_REACH_BAD)/copy
	cp -r rtl tb designs $(RESET_REACH_BAD)/copy/
	patch -d $(RESET_REACH_BAD)/copy -p1 --forward --no-backup-if-mismatch --reject-file=- < tests/reset_entry/async_output.patch
	python3 scripts/reset_reach.py --design $(RESET_REACH_BAD)/copy/designs/vrob.json --out $(RESET_REACH_BAD)/vrob \
	  > $(RESET_REACH_BAD)/vrob.log 2>&1; status=$$?; cat $(RESET_REACH_BAD)/vrob.log; \
	  test $$status -eq 1 || { echo "reset-reach-bad: exit $$status, expected 1"; exit 1; }
	grep -Eq '^RESET REACH FAIL: 0 flops not forced, 2 synchroniser outputs sampled by [1-9][0-9]* ' $(RESET_REACH_BAD)/vrob.log
	grep -q '^  u_reset_control.track_reset_early_q ' $(RESET_REACH_BAD)/vrob.log
	grep -q '^  u_dispatch_input.ready_q ' $(RESET_REACH_BAD)/vrob.log

scan-shift:
	scripts/scan_shift.sh lane top

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(LANE_BASE_RESULTS)/3_3_place_gp.odb
