#!/usr/bin/env bash
# ===========================================================================
# four_state.sh  Four-state reset simulation of vrob in Icarus
# ===========================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=$root
source_kind=rtl
out=$root/build/checks/four_state

# Arguments
# --design takes another checkout or a patched copy of the design. --source
# elaborated simulates the RTL as Yosys elaborates it (read_slang, proc), for
# constructs that Icarus cannot compile. Its multiplexers pass an unknown
# select on as X where an if in the RTL would pick a branch, so it is the
# stricter of the two.
while [[ $# -gt 0 ]]; do
  case $1 in
    --design) design=$(cd "$2" && pwd); shift 2 ;;
    --source) source_kind=$2; shift 2 ;;
    --out)    out=$2; shift 2 ;;
    *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
tools="iverilog vvp python3"
[[ $source_kind == elaborated ]] && tools+=" yosys"
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ $source_kind == rtl || $source_kind == elaborated ]] || fail "unknown source $source_kind"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macro_model=$design/tb/models/fakeregfile_128x64.sv
bench=$root/tests/four_state/vrob_reset_tb.sv
for file in "$cell_models" "$macro_model" "$bench" "$design/designs/vrob.json"; do
  [[ -f $file ]] || fail "missing $file"
done

mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/designs/vrob.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$design")
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL files in designs/vrob.json"

rm -rf "$out"
mkdir -p "$out"
echo "four_state: $source_kind of $design, ${#rtl[@]} RTL files, log in $out"

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
# The lane is elaborated once and instantiated eight times, which keeps the
# Icarus build to seconds. slang gives the blackboxed lane a stray parameter,
# which is removed.
if [[ $source_kind == elaborated ]]; then
  cat > "$out/cell_stubs.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
EOF
  slang="read_slang --blackboxed-module fakeregfile_128x64"
  yosys -q -l "$out/elaborate_top.log" -p "read_verilog -lib $out/cell_stubs.v;
    $slang --blackboxed-module vrob_lane --top vrob ${rtl[*]} $macro_model;
    hierarchy -top vrob; setparam -unset p t:vrob_lane; proc; opt_clean;
    write_verilog -noattr $out/vrob.v" >/dev/null 2>&1 \
    || fail "Yosys could not elaborate vrob (see $out/elaborate_top.log)"
  yosys -q -l "$out/elaborate_lane.log" -p "read_verilog -lib $out/cell_stubs.v;
    $slang --top vrob_lane ${rtl[*]} $macro_model;
    hierarchy -top vrob_lane; proc; opt_clean;
    write_verilog -noattr $out/vrob_lane.v" >/dev/null 2>&1 \
    || fail "Yosys could not elaborate vrob_lane (see $out/elaborate_lane.log)"
  sources=("$out/vrob.v" "$out/vrob_lane.v")
else
  sources=("${rtl[@]}")
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The kit's sequential models draw 'sorry' notes on their specify blocks,
# which Icarus skips. Only the clock gate is taken from that file.
iverilog -g2012 -o "$out/reset_tb.vvp" -s vrob_reset_tb \
  "$bench" "${sources[@]}" "$macro_model" -l "$cell_models" > "$out/build.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  echo "four_state: Icarus rejects these lines:"
  grep -E ': (error|syntax error)' "$out/build.log" | sed 's/^.*\/\(rtl\/\)/\1/' | sort -u | head -40
  fail "Icarus could not build the bench (exit $status, see $out/build.log)"
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# The bench holds the handshake and valid outputs (disp_ready, wb_*_ready,
# retire_valid, restart_valid, trim_valid and the AXI4-Lite ready and valid
# bits) to 0 or 1, because their receivers act on them in every cycle. Tags,
# masks, data and responses are qualified by one of them and may stay X.
vvp -n "$out/reset_tb.vvp" > "$out/run.log" 2>&1
status=$?
grep '^FOUR-STATE' "$out/run.log"
[[ $status -eq 0 ]] || fail "vvp exit $status (see $out/run.log)"
grep -q '^FOUR-STATE FAIL' "$out/run.log" && fail "unknown control outputs after reset"
grep -q '^FOUR-STATE PASS' "$out/run.log" || fail "the bench ended without a verdict"
echo "four_state: PASS"
