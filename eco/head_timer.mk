# ===========================================================================
# head_timer.mk  Head timer ECO: patched copy, synthesis and layout
# ===========================================================================

HEAD_TIMER         := $(BUILD)/eco/head_timer
HEAD_TIMER_PATCHES := eco/head_timer/rtl.patch eco/head_timer/model.patch eco/head_timer/tb.patch
HEAD_TIMER_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/* tests/four_state/*) \
                      designs/vrob_head_timer.json

.PHONY: head-timer-copy

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
# The committed sources stay as release 1.3 built them. The copy holds the
# patched RTL, testbench and model, and the cases that the patched model
# writes into the copy's own tests/cases, which the patched bench reads.
head-timer-copy: $(HEAD_TIMER)/copy.done

$(HEAD_TIMER)/copy.done: $(HEAD_TIMER_PATCHES) $(HEAD_TIMER_SOURCES) eco/head_timer.mk
	rm -rf $(HEAD_TIMER)/rtl $(HEAD_TIMER)/tb $(HEAD_TIMER)/model $(HEAD_TIMER)/tests
	mkdir -p $(HEAD_TIMER)
	cp -r rtl tb model tests $(HEAD_TIMER)/
	for patch in $(HEAD_TIMER_PATCHES); do \
	  patch -d $(HEAD_TIMER) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	python3 $(HEAD_TIMER)/model/vrob_model.py --selftest --write-cases
	mkdir -p $(HEAD_TIMER)/designs
	python3 -c 'import json, sys; print(json.dumps(json.load(open(sys.argv[1])), indent=2).replace(sys.argv[2], ""))' \
	  designs/vrob_head_timer.json $(HEAD_TIMER)/ > $(HEAD_TIMER)/designs/vrob.json
	touch $@

# ---------------------------------------------------------------------------
# Largest head timer limit
# ---------------------------------------------------------------------------
# Stalls of 2^20 - 1 and 2^20 counted cycles under HEAD_TIMEOUT 15 are
# beyond the testbench's time, so limit_tb.sv runs them on the copy's RTL.
# The kit's clock gate model stands in for the cell that the RTL names.
# head-timer-limit-bad runs the same bench on a copy whose timer expires
# one count late, and passes only if the bench fails there.
.PHONY: head-timer-limit head-timer-limit-bad

HEAD_TIMER_LIMIT := $(HEAD_TIMER)/limit
HEAD_TIMER_BAD   := $(HEAD_TIMER)/limit_bad
HEAD_TIMER_CELLS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
HEAD_TIMER_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vrob_head_timer.json"))["files"]))')

# Arguments: work folder, RTL files
define head-timer-limit-bench
rm -rf $(1)/obj
mkdir -p $(1)
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module limit_tb -j 4 \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
  --Mdir $(1)/obj -o limit_tb $(2) tb/models/fakeregfile_128x64.sv -v $(HEAD_TIMER_CELLS) \
  eco/head_timer/limit_tb.sv > $(1)/build.log 2>&1 \
  || { tail -n 30 $(1)/build.log; echo "head-timer-limit: build failed, see $(1)/build.log"; exit 1; }
start=$$(date +%s); $(1)/obj/limit_tb > $(1)/limit.log 2>&1; \
  echo "head-timer-limit: $$(( $$(date +%s) - start )) s, log in $(1)/limit.log"; grep '^LIMIT' $(1)/limit.log
endef

head-timer-limit: $(HEAD_TIMER)/copy.done
	$(call head-timer-limit-bench,$(HEAD_TIMER_LIMIT),$(HEAD_TIMER_RTL))
	grep -q '^LIMIT PASS' $(HEAD_TIMER_LIMIT)/limit.log

head-timer-limit-bad: $(HEAD_TIMER)/copy.done
	rm -rf $(HEAD_TIMER_BAD)
	mkdir -p $(HEAD_TIMER_BAD)
	cp -r $(HEAD_TIMER)/rtl $(HEAD_TIMER_BAD)/
	patch -d $(HEAD_TIMER_BAD) -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/head_timer/limit_bad.patch
	$(call head-timer-limit-bench,$(HEAD_TIMER_BAD),$(subst $(HEAD_TIMER)/rtl/,$(HEAD_TIMER_BAD)/rtl/,$(HEAD_TIMER_RTL)))
	grep -q '^LIMIT FAIL' $(HEAD_TIMER_BAD)/limit.log
	! grep -q '^LIMIT PASS' $(HEAD_TIMER_BAD)/limit.log

# ---------------------------------------------------------------------------
# Synthesis of the patched copy, with the release's settings
# ---------------------------------------------------------------------------
HEAD_TIMER_RESULTS := $(TOP_WORK)/results/asap7/vrob/head_timer
HEAD_TIMER_VERILOG := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/vrob_head_timer.json"))["files"] if "rtl/lane/" not in f and "status_ram" not in f))')

.PHONY: head-timer-synth
head-timer-synth: $(HEAD_TIMER_RESULTS)/1_2_yosys.v

$(HEAD_TIMER_RESULTS)/1_2_yosys.v: $(HEAD_TIMER)/copy.done $(TOP_LANE_VIEWS) $(TOP_FLOORPLAN)/floorplan.mk
	$(TOP_FLOW) FLOW_VARIANT=head_timer VERILOG_FILES="$(abspath $(HEAD_TIMER_VERILOG))" \
	  DONT_USE_CELLS='$(ASAP7_DONT_USE_SYNTH)' synth

# ---------------------------------------------------------------------------
# Layout ECO on the signed-off top
# ---------------------------------------------------------------------------
# The start is the top after its flavour swap pass (variant eco). Each stage
# leaves its database in the head_timer variant: 6_0_patch (cones copied,
# dead gates swept), 6_0_placed (repair on the ECO alone, then legalised
# with every start cell locked), 6_0_routed (the ECO's nets routed with
# every other wire held), 6_1_eco (fill and supplies), then the flavour swap
# pass and the final report and GDS, as for the release.
HEAD_TIMER_PR    = $(TOP_PR) FLOW_VARIANT=head_timer
HEAD_TIMER_START := $(TOP_FINAL)
HEAD_TIMER_LIBS  = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_*.lib*))

.PHONY: head-timer head-timer-layout head-timer-vt
head-timer: $(HEAD_TIMER_RESULTS)/6_final.odb

$(HEAD_TIMER_RESULTS)/6_final.odb: $(TOP_FINAL)/6_final.odb $(HEAD_TIMER_RESULTS)/1_2_yosys.v \
				   flow/top/head_timer_patch.py flow/top/head_timer_place.tcl flow/top/head_timer_overlaps.py \
				   flow/top/eco_route.py flow/top/wire_geometry.py flow/top/head_timer_release.py \
				   flow/top/head_timer_fill.tcl flow/top/eco_extract.tcl flow/top/eco_vt.tcl \
				   flow/top/eco_vt_apply.py scripts/def_wires.py
	$(MAKE) head-timer-layout || { rm -f $@; exit 1; }
	$(MAKE) head-timer-vt || { rm -f $@; exit 1; }
	$(HEAD_TIMER_PR) do-6_report do-gds || { rm -f $@; exit 1; }
	scripts/gds_timestamps.py $(HEAD_TIMER_RESULTS)/6_final.gds || { rm -f $@; exit 1; }

head-timer-layout:
	date +%s > $(HEAD_TIMER_RESULTS)/eco_start.txt
	cp $(HEAD_TIMER_START)/6_1_fill.sdc $(HEAD_TIMER_RESULTS)/6_0_patch.sdc
	openroad -python -exit flow/top/head_timer_patch.py -- $(HEAD_TIMER_START)/6_final.odb \
	  $(TOP_RESULTS)/1_synth.odb $(HEAD_TIMER_RESULTS)/1_synth.odb \
	  $(HEAD_TIMER_RESULTS)/6_0_patch.odb $(HEAD_TIMER_RESULTS)/6_0_patch.json $(HEAD_TIMER_LIBS)
	$(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/head_timer_place.tcl) RUN_LOG_NAME_STEM=6_0_place \
	  ECO_SPEF_SLOW=$(abspath $(HEAD_TIMER_START))/6_final.spef ECO_SPEF_FAST=$(abspath $(HEAD_TIMER_START))/6_final.spef
	openroad -python -exit flow/top/head_timer_overlaps.py -- $(HEAD_TIMER_RESULTS) 6_0_placed
	rm -f $(HEAD_TIMER_RESULTS)/6_0_routed.odb $(HEAD_TIMER_RESULTS)/6_0_route_nets.txt
	$(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/eco_route.py) RUN_LOG_NAME_STEM=6_0_route \
	  ECO_ROUTE_INPUT=6_0_placed ECO_ROUTE_NETS=$(abspath $(HEAD_TIMER_RESULTS))/6_0_eco_nets.txt \
	  ECO_ROUTE_OUTPUT=6_0_routed ECO_ROUTE_ITERATIONS=$(HEAD_TIMER_ROUTE_ITERATIONS) \
	  && cp $(HEAD_TIMER_RESULTS)/6_0_eco_nets.txt $(HEAD_TIMER_RESULTS)/6_0_route_nets.txt || true
	test -f $(HEAD_TIMER_RESULTS)/6_0_route_nets.txt || $(MAKE) head-timer-route-release
	python3 -c 'import json, sys; print("".join(name + "\n" for name in json.load(open(sys.argv[1]))["nets_removed"]), end="")' \
	  $(HEAD_TIMER_RESULTS)/6_0_patch.json | cat - $(HEAD_TIMER_RESULTS)/6_0_route_nets.txt > $(HEAD_TIMER_RESULTS)/6_0_wire_allow.txt
	scripts/def_wires.py --allow $(HEAD_TIMER_RESULTS)/6_0_wire_allow.txt $(HEAD_TIMER_START)/6_final.def \
	  $(HEAD_TIMER_RESULTS)/6_0_routed.def
	$(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/head_timer_fill.tcl) RUN_LOG_NAME_STEM=6_0_fill

# The ECO's goals and frozen exceptions in its sign-off configuration,
# written from the patch report: the hold buffers that the patch sweeps
# carry names from the top's ECO run. With HEAD_TIMER_FROZEN_CHECK=1 the
# configuration is only compared.
.PHONY: head-timer-frozen
head-timer-frozen:
	scripts/head_timer_frozen.py $(HEAD_TIMER_RESULTS)/6_0_patch.json $(if $(HEAD_TIMER_FROZEN_CHECK),--check)

# Further route rounds, when the first leaves violations: the held nets
# that the violations name are routed again with the ECO's nets, but for
# those of the commit unit (head_timer_release.py), and a later round keeps
# the neighbours that an earlier one released. A round's routed result
# replaces the one before. Run 39's second round left one short against a
# held neighbour that the first round had not named.
HEAD_TIMER_ROUTE_ITERATIONS   ?= 10
HEAD_TIMER_RELEASE_ITERATIONS ?= 15
HEAD_TIMER_RELEASE_ROUNDS     ?= 2

.PHONY: head-timer-route-release
head-timer-route-release:
	rm -f $(HEAD_TIMER_RESULTS)/6_0_placed_released.txt
	for round in $$(seq $(HEAD_TIMER_RELEASE_ROUNDS)); do \
	  openroad -python -exit flow/top/head_timer_release.py -- $(HEAD_TIMER_RESULTS) 6_0_placed \
	    $(TOP_WORK)/reports/asap7/vrob/head_timer/6_0_routed_drc.rpt || exit 1; \
	  cp $(HEAD_TIMER_RESULTS)/6_0_placed.sdc $(HEAD_TIMER_RESULTS)/6_0_placed_release.sdc; \
	  if $(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/eco_route.py) RUN_LOG_NAME_STEM=6_0_route_release_$$round \
	       ECO_ROUTE_INPUT=6_0_placed_release ECO_ROUTE_NETS=$(abspath $(HEAD_TIMER_RESULTS))/6_0_placed_release_nets.txt \
	       ECO_ROUTE_OUTPUT=6_0_routed ECO_ROUTE_ITERATIONS=$(HEAD_TIMER_RELEASE_ITERATIONS); then \
	    cp $(HEAD_TIMER_RESULTS)/6_0_placed_release_nets.txt $(HEAD_TIMER_RESULTS)/6_0_route_nets.txt; \
	    exit 0; \
	  fi; \
	done; \
	exit 1

# Only flavour swaps after extraction: they move no cell or wire
head-timer-vt:
	$(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/eco_extract.tcl) RUN_LOG_NAME_STEM=6_eco_extract
	$(HEAD_TIMER_PR) run RUN_SCRIPT=$(abspath flow/top/eco_vt.tcl) RUN_LOG_NAME_STEM=6_eco_vt \
	  ECO_VT_SETUP_MARGIN=$(TOP_ECO_VT_MARGIN) ECO_VT_SEQUENCE=$(TOP_ECO_VT_SEQUENCE)
	openroad -python -exit flow/top/eco_vt_apply.py -- $(HEAD_TIMER_RESULTS)
	scripts/def_wires.py $(HEAD_TIMER_RESULTS)/6_1_eco.def $(HEAD_TIMER_RESULTS)/6_1_fill.def
	date +%s > $(HEAD_TIMER_RESULTS)/eco_end.txt

# ---------------------------------------------------------------------------
# Own checks on the ECO's result
# ---------------------------------------------------------------------------
HEAD_TIMER_HOLD := $(BUILD)/hold_buffers/head_timer

.PHONY: head-timer-hold-buffers head-timer-picture
head-timer-hold-buffers:
	mkdir -p $(HEAD_TIMER_HOLD)
	openroad -python -exit scripts/hold_buffers.py -- $(LANE_RESULTS)/6_final.odb > $(HEAD_TIMER_HOLD)/vrob_lane.txt
	openroad -python -exit scripts/hold_buffers.py -- $(HEAD_TIMER_RESULTS)/6_final.odb > $(HEAD_TIMER_HOLD)/vrob.txt
	grep FIGURE $(HEAD_TIMER_HOLD)/vrob_lane.txt $(HEAD_TIMER_HOLD)/vrob.txt
	python3 scripts/hold_buffers.py --block $(HEAD_TIMER_HOLD)/vrob_lane.txt $(HEAD_TIMER_HOLD)/vrob.txt

head-timer-picture:
	LAYOUT_ODB=$(HEAD_TIMER_RESULTS)/6_final.odb LAYOUT_PNG=$(abspath runs/head_timer_layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/layout_png.tcl

# ---------------------------------------------------------------------------
# Function checks of the patched copy, run on every landing
# ---------------------------------------------------------------------------
.PHONY: test-head-timer
test-head-timer: head-timer-copy
	signoff run signoff/vrob_head_timer.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/ci/head-timer-function -j $(SIGNOFF_JOBS)
