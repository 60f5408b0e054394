# Grison-VROB

Grison-VROB (`vrob`) is the element-status and precise-fault block of the
vector unit of an out-of-order application core, built on ASAP7 for an
800 MHz vector clock. Eight hardened lane partitions (`vrob_lane`, three
128x64 status memories each, 112 uop entries) record which elements of every uop in flight
have completed and where each uop first faulted. The top level fans out the
4-wide dispatch bus, reduces the lanes' status, retires up to four uops per
cycle in order, and turns the lowest faulting element of the oldest uop into
a restart point and eight trim masks. Configuration and fault status sit
behind AXI4-Lite.

![Top level after routing, run 11](runs/top_layout.png)

*Top level after detailed routing and its ECO in run 11: the eight lanes in
a row on the south edge, the spine strip to the north and the fenced commit,
dispatch and restart units in the east column.*

## Status

The design is **not signed off**. Both levels were rebuilt from an empty build
folder at 112 entries, routed and run through the sign-off command. The
lane's sign-off is OPEN on two DRC markers on its clock pin, and its clock
trunk layer check fails on 13 short wires. The top level misses the items
listed in `signoff/pending`, among them flat clock insertion, IR drop on one
row and slew after its ECO. RTL freeze is declared at commit `338d9d0` (section
"RTL freeze" below).

Closed at this commit:

- The testbench's twelve runs pass at 112 entries, with coverage of 100% of
  538 lines and 157 branches and 28 of 30 and 18 of 20 mutants caught. The
  testbench holds its own stimulus to the core's side of the interface
  specification, and the second review's five cases (S1 to S5 in
  `doc/design_review.rst`) are tested and pass. Random seeds 3 to 8 pass
  outside the list.
- `UOP_ENTRIES` is 112, chosen by trial synthesis at 96, 112 and 128 entries
  (`runs/size_r01_entries.rst`). The lane has 26,352 cells at synthesis
  (23,893 with buffers aside) against an estimate of 24,000.
- Lane run 10 (`runs/lane_r09_gate_copies.rst`): routed with no router
  marker, and every sign-off check passes but DRC (two M6.W.3 markers on the
  `vclk` pin), with its figures in `runs/signoff.csv`. Setup +4.6 ps at SS, hold +7.5 ps at FF,
  clock pin slew 30.8 ps, skew 59.9 ps, power 9.12 mW, IR drop 0.25%.
- The scan shift simulation passes through all 36 chains on top run 11's
  final netlist with the lane's final netlist in each lane
  (`scripts/scan_shift.sh --final top`), and through the lane's four chains
  on its own final netlist.
- Constraints are kept by level and mode in `constraints/`. Sign-off's
  functional mode holds `scan_en` at 0 by case analysis at both levels, so
  no sign-off timing rests on the flow's `scan_en` multicycle path.
- CI passes in 15 minutes on this machine (`bash .ci/run`, trial of the
  flow files of commit `e4b8385` in a fresh copy), against an aim of 20.

Open at this commit:

- The top level (top run 11, `runs/top_r11_clock_balance.rst`) routes with
  no router marker and its ECO database passes sign-off's slack at every
  corner, but it misses: 7 slew pins and one load at SS after the ECO,
  static IR drop on VSS along the strip's first row above the lanes (the
  straps stop at the lanes' halo), the lane abstract's obstructions (the
  lane was rewritten after the top's floorplan read it), flat `vclk`
  insertion of 642.8 ps against 600 ps, flat hold of -10.7 ps at FF, and
  673 clock trunk wires off M6 and M7. DRC was not run on the top's GDS.
- The top has 16,164 cells at synthesis against an estimate of 15,000,
  because the spine segments' registers are no longer merged.

- The lane's clock trunk layer check fails on 13 short wires of 11 of its
  213 trunk nets (0.1 to 2.6 um on M2 and M4), against 107 of 123 nets
  before the trunks were routed ahead of the other nets.
- Four mutants survive (listed in `doc/verification.rst`).
- `make signoff` has not been run from a clean checkout in one piece. The
  lane and top databases named here were built from an empty build folder
  by the same make targets, with flow changes made between their stages.

## Targets and results

The table compares the specification's targets with the latest figures. Lane
figures are sign-off's on lane run 10 and top figures are from top run 11's ECO database (sign-off's slack, electrical and clocks groups and the project's scripts; its other groups ran on run 11 before the ECO). Figures
that rest on the typical-only memory model are estimates.

| Target | Specification | Lane | Top | Run |
|---|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | +4.6 ps | slack passes at every corner (+10.8 ps, flow extraction) | lane 10, top 11 |
| Hold at FF and SS | slack >= 0 | +7.5 ps | slack passes; flat hold -10.7 ps at FF | lane 10, top 11 |
| Skew | 100 ps | 59.9 ps within the lane | 93.4 ps flat at SS | lane 10, top 11 |
| Insertion, flat | 600 ps `vclk`, 710 ps `cfg_clk` | 282 ps within the lane | 642.8 ps flat at SS (**fails**) | lane 10, top 11 |
| SLVT share | at most 25% of cells | 0.2% | 1.5% | lane 10, top 11 |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 | top 10 |
| Partition utilization | 52% at start | 52.4% at floorplan, 53.2% final | | lane 09, 10 |
| Channels between lanes | at most 10 um | | 4.5 to 7.6 um | top 10 |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.25% | VDD passes; VSS **fails** on one strip row | lane 10, top 11 |
| Retire rate | 4 uops per cycle | | 4.00 | bench `workload` |
| Retire latency | at most 8 cycles | | 6 | bench |
| Restart latency | at most 13 cycles | | 12 | bench |
| Cells at synthesis | about 24,000 a lane, 15,000 top | 26,352 (23,893 without buffers) | 16,172 | size 01, top 10 |
| Padding rule | one site each side | pass | pass (5,753 cells) | lane 10, top 11 |
| Clock trunk layers | M5-M6 lane, M6-M7 top | 13 wires on 11 of 213 nets off M5-M6 | 673 wires off M6-M7 (**fails**) | lane 10, top 11 |
| Reserved M7 tracks | no block shape | | pass (9,698 shapes) | top 11 |
| DRC, LVS | no error class beyond a stock block | DRC 2 (M6.W.3), LVS pass | DRC not run, LVS pass (run 11) | lane 10, top 11 |

The bench figures come from commit `c1fa6a3` and the lane and top figures
from the runs named, on the RTL of commit `338d9d0`.

## RTL freeze

RTL freeze is declared at commit `338d9d0`, the last commit that changed
`rtl/`. Lane runs 09 and 10 and top runs 10 and 11 were built on that RTL. A later RTL change
needs a reason from a report, a review finding or a failing test, and is
recorded in `runs/runs.rst`.

## Building and testing

The project needs these tools, all installed on the build machine:
`signoff` (the machine's sign-off command, which judges every level),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the function checks of every landing: `signoff run signoff/vrob.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | the CI script: `make test`, the lane flow through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset simulation |
| `make lane`, `make lane-views` | the lane partition to GDS, then its abstract and timing views |
| `make top` | the top level to GDS on the lane's views |
| `make views` | the hand-off views of both levels in `build/handoff/` |
| `make signoff` | `scripts/signoff_all.sh`: both levels from committed files to GDS, `signoff run --record` at both levels (the lane's beside the top's build), the project's own checks, scan shift, the four-state run and the layout pictures; each step's log and time and the wall time go to `build/signoff_all/` |
| `make model` | the Murphi models of the message protocol and the pipeline |

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top level (`rtl/top`) and the memory, clock-gate and synchroniser wrappers (`rtl/lib`) |
| `tb/`, `tests/` | the top-level testbench, the memory model and the cases that the reference model generates |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the SDCs of each level by mode: `func.sdc` for flow and sign-off, `func_case.sdc` for sign-off's functional mode, `func_flow.sdc` for the flow after the tree, `shift.sdc` |
| `flow/` | ORFS configurations and the Tcl and Python scripts of every stage, for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks (yield rules, flat timing, cell mix, scan shift, four-state reset, floorplan) |
| `doc/` | the design specification, the interface specification, integration notes, the review table, model checking and verification |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
