# ===========================================================================
# head_timer.mk  Head timer ECO: patched copy, synthesis and layout
# ===========================================================================

HEAD_TIMER         := $(BUILD)/eco/head_timer
HEAD_TIMER_PATCHES := eco/head_timer/rtl.patch eco/head_timer/model.patch eco/head_timer/tb.patch
HEAD_TIMER_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/* tests/four_state/*)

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
	touch $@
