#!/usr/bin/env bash
# ===========================================================================
# signoff_all.sh  Both levels from committed files to GDS, then sign-off
# ===========================================================================
# Called by 'make signoff'. Builds the lane and its views, then the top. The
# lane's sign-off and own checks run while the top is built. The top's
# sign-off runs beside its own checks on the databases, scan shift and the
# four-state simulation; the flat checks and the hand-off views and reports
# follow it.
# Every step runs even when an earlier check fails; a step that cannot run
# fails. Each step's log, return code and time go to build/signoff_all, with
# the wall time of the whole run in summary.txt. The head timer ECO's goals
# and frozen exceptions are written from its patch report before its
# sign-off (make head-timer-frozen), so that a changed top can leave
# signoff/vrob_head_timer.toml changed, to be committed with the run. The exit status is 1 when a
# step failed. 'signoff run' exits 0 on OPEN, so a design with pending items
# does not fail here; its verdict line is copied into the summary.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
steps=$out/steps.txt
: > "$steps"
start=$(date +%s)
echo "start $(date -u '+%Y-%m-%d %H:%M:%S UTC') commit $(git rev-parse --short HEAD 2>/dev/null || echo none)" > "$out/summary.txt"

jobs=${SIGNOFF_JOBS:-6}
record=${SIGNOFF_RECORD---record}

# One step: its log, return code and seconds
step() {
  local name=$1
  shift
  local t0 rc
  t0=$(date +%s)
  echo "signoff_all: $name started $(date -u '+%H:%M:%S')"
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  printf '%-14s rc=%d %6d s\n' "$name" "$rc" "$(( $(date +%s) - t0 ))" >> "$steps"
  echo "signoff_all: $name ended, rc=$rc"
  return $rc
}

finish() {
  local end
  end=$(date +%s)
  {
    echo "end   $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
    echo "wall time $(( end - start )) s ($(( (end - start) / 60 )) min)"
    echo
    cat "$steps"
    echo
    for name in lane-signoff top-signoff ht-signoff; do
      if [[ -f $out/$name.log ]]; then
        echo "$name: $(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/$name.log" | tail -1 || true)"
      fi
    done
  } >> "$out/summary.txt"
  cat "$out/summary.txt"
  if awk '$2 != "rc=0" { bad = 1 } END { exit bad ? 0 : 1 }' "$steps"; then
    echo "signoff_all: at least one step failed"
    exit 1
  fi
  exit 0
}

# ---------------------------------------------------------------------------
# Lane, its views, and its checks beside the top's build
# ---------------------------------------------------------------------------
if ! step lane make lane lane-views; then
  finish
fi

(
  step lane-signoff signoff run signoff/vrob_lane.toml -j "$jobs" $record
  step lane-rules   make lane-rules
  step lane-cells   make lane-cells
  step lane-scan    scripts/scan_shift.sh --final lane
  step lane-picture make lane-picture
) &
lane_checks=$!

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
step top make top
top_rc=$?
wait $lane_checks
if [[ $top_rc -ne 0 ]]; then
  finish
fi

# ---------------------------------------------------------------------------
# Top's sign-off and own checks
# ---------------------------------------------------------------------------
# The checks that read only the built databases run beside the top's
# sign-off; the flat checks read its parasitics and follow it, side by side.
# The head timer ECO starts from the signed-off top at the same time.
commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
step top-signoff signoff run signoff/vrob.toml -j "$jobs" $record &
top_signoff=$!
(
  step ht-build     make head-timer-copy head-timer-synth head-timer
  ht_rc=$?
  step ht-limit     make head-timer-limit
  step ht-limit-bad make head-timer-limit-bad
  step ht-four-state scripts/four_state.sh --design build/eco/head_timer --out build/checks/four_state_head_timer
  step reset-reach  make reset-reach
  step reset-reach-bad make reset-reach-bad
  [[ $ht_rc -eq 0 ]] || exit 1
  step ht-frozen    make head-timer-frozen || exit 1
  step ht-signoff   signoff run signoff/vrob_head_timer.toml -j "$jobs" $record
  step ht-rules     openroad -python -exit scripts/check_yield_rules.py -- \
                      build/top/results/asap7/vrob/head_timer/6_final.odb \
                      --clocks vclk,cfg_clk --trunk-layers M6,M7 --partitions vrob_lane --reserve-m7
  step ht-cells     openroad -python -exit scripts/check_cells.py -- build/top/results/asap7/vrob/head_timer/6_final.odb
  step ht-holdbufs  make head-timer-hold-buffers
  step ht-scan      env TOP_VARIANT=head_timer SCAN_SHIFT_OUT=build/checks/scan_shift_head_timer scripts/scan_shift.sh --final top
  step ht-picture   make head-timer-picture
) &
head_timer=$!
(
  step top-rules    make top-rules
  step top-cells    make top-cells
  step hold-buffers make hold-buffers
  step top-picture  make top-picture
  step top-scan     env TOP_VARIANT=eco scripts/scan_shift.sh --final top
  step four-state   scripts/four_state.sh
) &
top_checks=$!
wait $top_signoff
step top-flat  make top-flat &
flat=$!
step lane-hold make top-lane-hold &
lane_hold=$!
wait $flat $lane_hold $top_checks $head_timer

# ---------------------------------------------------------------------------
# Flat checks and hand-off of the head timer ECO
# ---------------------------------------------------------------------------
# The release hands over the lane and the top after the ECO.
ht_signoff=build/signoff/vrob_head_timer
step ht-flat      make top-flat TOP_SIGNOFF=$ht_signoff &
ht_flat=$!
step ht-lane-hold make top-lane-hold TOP_SIGNOFF=$ht_signoff LANE_HOLD=build/checks/lane_hold_head_timer &
ht_lane_hold=$!
step handoff      make handoff-release LANE_RUN="make signoff of $commit" TOP_RUN="make signoff of $commit" &
handoff=$!
wait $ht_flat $ht_lane_hold $handoff
finish
