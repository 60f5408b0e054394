#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ===========================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
out=${SCAN_SHIFT_OUT:-$root/build/checks/scan_shift}
top_variant=${TOP_VARIANT:-base}
top_results=$root/build/top/results/asap7/vrob/$top_variant

# Arguments
# With --final only 6_final is taken, otherwise the latest stitched stage,
# which the output names. LANE_NETLIST and TOP_NETLIST give a netlist to
# take instead.
final_only=0
levels=()
for argument in "$@"; do
  case $argument in
    --final)  final_only=1 ;;
    lane|top) levels+=("$argument") ;;
    *) echo "scan_shift: unknown argument $argument" >&2; exit 2 ;;
  esac
done
[[ ${#levels[@]} -gt 0 ]] || levels=(lane top)

# The final lane is the database after its ECO stage
if [[ $final_only -eq 1 ]]; then
  lane_results=$root/build/lane/results/asap7/vrob_lane/${LANE_VARIANT:-eco}
else
  lane_results=$root/build/lane/results/asap7/vrob_lane/${LANE_VARIANT:-base}
fi

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and cell models
# ---------------------------------------------------------------------------
for tool in iverilog vvp python3 openroad; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
macro_model=$root/tb/models/fakeregfile_128x64.sv
[[ -d $model_dir ]] || fail "no platform models in $model_dir"
[[ -f $macro_model ]] || fail "missing $macro_model"

mkdir -p "$out"
python3 "$root/scripts/scan_chains.py" cells "$model_dir" "$out/cells.v" || fail "cell library"

# ---------------------------------------------------------------------------
# Netlist of a level
# ---------------------------------------------------------------------------
# Chains are stitched after global placement, so 3_3_place_gp is the first
# stage that has them.
stages="6_final 5_3_fillcell 5_2_route 5_1_grt 4_1_cts 3_5_place_dp 3_4_place_resized 3_3_place_gp"
[[ $final_only -eq 1 ]] && stages=6_final

netlist() {
  local level=$1 results=$2 design=$3
  local stage given=${4:-}
  if [[ -n $given ]]; then
    [[ -f $given ]] || return 1
    echo "scan_shift: $level netlist $given" >&2
    echo "$given"
    return 0
  fi
  for stage in $stages; do
    if [[ $stage == 6_final && -f $results/6_final.v ]]; then
      echo "scan_shift: $level netlist $results/6_final.v" >&2
      echo "$results/6_final.v"
      return 0
    fi
    if [[ -f $results/$stage.odb ]]; then
      mkdir -p "$out/$level"
      local written=$out/$level/${design}_$stage.v
      echo "read_db $results/$stage.odb
write_verilog $written" > "$out/$level/write_netlist.tcl"
      openroad -exit -no_init -no_splash -threads 1 "$out/$level/write_netlist.tcl" \
        > "$out/$level/write_netlist.log" 2>&1 || return 1
      echo "scan_shift: $level netlist written from $results/$stage.odb" >&2
      [[ $stage == 6_final ]] || echo "scan_shift: note: $stage is not the final netlist" >&2
      echo "$written"
      return 0
    fi
  done
  return 1
}

# ---------------------------------------------------------------------------
# Shift
# ---------------------------------------------------------------------------
shift_level() {
  local level=$1 top=$2 chains=$3
  shift 3
  local work=$out/$level
  mkdir -p "$work"
  python3 "$root/scripts/scan_chains.py" bench --top "$top" --chains "$chains" \
    --bench "$work/scan_shift_tb.sv" "$@" || return 1
  iverilog -g2012 -o "$work/scan_shift_tb.vvp" -s scan_shift_tb \
    "$work/scan_shift_tb.sv" "$@" "$macro_model" "$out/cells.v" > "$work/build.log" 2>&1 || {
    grep -E ': error' "$work/build.log" | sort -u | head -20
    echo "scan_shift: Icarus could not build the $level bench (see $work/build.log)"
    return 1
  }
  vvp -n "$work/scan_shift_tb.vvp" > "$work/run.log" 2>&1
  grep '^SCAN' "$work/run.log"
  grep -q '^SCAN PASS' "$work/run.log"
}

failed=0
lane_netlist=
for level in "${levels[@]}"; do
  if [[ -z $lane_netlist ]]; then
    lane_netlist=$(netlist lane "$lane_results" vrob_lane "${LANE_NETLIST:-}") || fail "no stitched netlist of vrob_lane in $lane_results"
  fi
  if [[ $level == lane ]]; then
    shift_level lane vrob_lane 4 "$lane_netlist" || { echo "scan_shift: lane FAIL"; failed=1; }
  else
    # The lanes' chains 0 to 31 run through the lane instances, which take
    # the lane's own netlist. The top must have been built on that lane.
    top_netlist=$(netlist top "$top_results" vrob "${TOP_NETLIST:-}") || fail "no stitched netlist of vrob in $top_results"
    shift_level top vrob 36 "$top_netlist" "$lane_netlist" || { echo "scan_shift: top FAIL"; failed=1; }
  fi
done

[[ $failed -eq 0 ]] || fail "chains did not shift"
echo "scan_shift: PASS ${levels[*]}"
