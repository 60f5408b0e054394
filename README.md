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

![Top level after routing, run 14](runs/top_layout.png)

*Top level after detailed routing and its ECO in run 14: the eight lanes in
a row on the south edge, the spine strip to the north and the fenced commit,
dispatch and restart units in the east column.*

## Status

The design is **not signed off**. `make signoff` was run once from a clean
checkout of commit `c6a9b04` (wall time 216 min, `runs/release_r01_clean_rebuild.rst`).
It built lane run 11 and top run 12 to GDS and ran `signoff` at both
levels in both modes. Lane run 11 misses setup by 12.0 ps at SS in six
paths, and every other sign-off check of both levels passes, DRC and LVS
included. The top's `levels` check fails only because the lane's run
failed. The flat `vclk` insertion of run 12 was 610.7 ps against 600 ps.

After that rebuild the top's clock tree was changed: the lanes got their
own tree and the top's registers are balanced into a skew window (top runs
13 and 14, `runs/top_r13_lane_tree.rst`). Run 14, built by this commit's
flow on lane run 11 from run 13's placement, brings flat `vclk` insertion down to
555.5 ps at SS and passes sign-off's slack at every corner (+5.6 ps setup,
+9.6 ps hold). Its registers on the balance's express branch arrive
earlier once routed than the placement estimate that placed them, so its
port skew (72.2 ps at SS against 62.5 ps) fails sign-off's `clocks` check
and its flat skew is 114.1 ps against 100 ps. Neither top run is closed.
Run 14 was built stage by stage in the working build folder, from run 13's
synthesis and placement, which this commit's flow would repeat unchanged.
It was not made by one `make signoff` from a clean checkout.

Closed at this commit:

- Both levels build from committed files to GDS with one `make signoff`,
  which also runs sign-off at both levels, the project's checks, scan
  shift, the four-state run and the layout pictures, and records each
  step's time (`scripts/signoff_all.sh`).
- Lane run 11: DRC clean (the clock pin's two M6.W.3 markers of run 10
  are gone), LVS pass, no router marker, hold +4.7 ps at FF, IR drop 0.19%,
  clock skew 52.5 ps, power 9.22 mW.
- Top run 12: every sign-off check but `levels` passes, with DRC on the
  top's GDS (0 markers beyond a stock block), IR drop 0.87% (the strip rows
  above and below the lanes are now fed, 259.8% in run 11), slack at every
  corner (+5.8 ps setup, +5.1 ps hold), no slew or load miss.
- The testbench's twelve runs pass at 112 entries, coverage is 100% of
  538 lines and 157 branches, and the mutant check catches 28 of 30 and
  19 of 20. Three mutants survive, with the reason that no port can show
  them in Grison-VROB verification, section 7.2.
- Scan shift passes through all 36 chains on the final netlists of both
  levels, and through the lane's four chains on its own.
- CI passes (`bash .ci/run`), in 14 min 46 s on a fresh clone of commit
  `28a2c3e` on this machine, against an aim of 20 minutes.

Open at this commit (`signoff/pending` lists each with its figure):

- Lane setup: -12.0 ps at SS, six paths from the head tag register to the
  enables of entry 2's clock gate copies (lane run 11).
- Top run 14: port skew 72.2 ps at SS against 62.5 ps (sign-off's
  `clocks`), flat `vclk` skew 114.1 ps at SS against 100 ps, flat hold
  -5.9 ps at SS (a `scan_in` port into the commit unit), and `levels` on
  the lane's setup. Run 12, with the earlier tree, missed flat insertion
  (610.7 ps against 600 ps) and flat hold (-1.8 ps at SS, -0.2 ps at FF).
- Clock trunk layers: 14 wires on 9 of 208 lane trunk nets lie off M5 and
  M6 (lane run 11), and 248 wires on 121 trunk nets (395 in run 12) at the top.
- The top has 16,168 cells at synthesis against an estimate of 15,000,
  because the spine segments' registers are no longer merged.

## Targets and results

The table compares the specification's targets with the latest figures.
Lane figures are sign-off's on lane run 11, from the clean rebuild of
commit `c6a9b04`. Top figures are given for run 12 (the same rebuild) and
run 14 (this commit's clock tree on lane run 11). Figures that rest on the
typical-only memory model are estimates.

| Target | Specification | Lane (run 11) | Top run 12 | Top run 14 |
|---|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | -12.0 ps (**fails**) | +5.8 ps | +5.6 ps |
| Hold at every corner | slack >= 0 | +4.7 ps (FF) | +5.1 ps; flat -1.8 ps (SS) | +9.6 ps; flat -5.9 ps (SS) |
| Skew | 100 ps | 52.5 ps within the lane | 86.4 ps flat (SS) | 114.1 ps flat (SS, **fails**) |
| Port skew (sign-off) | 62.5 ps | 31.6 ps | 32.9 ps | 72.2 ps (**fails**) |
| Insertion, flat | 600 ps `vclk`, 710 ps `cfg_clk` | 267.2 ps mean within the lane | 610.7 ps (**fails**), 570.2 ps | 555.5 ps, 525.5 ps |
| SLVT share | at most 25% of cells | 0.1% | 1.1% | 1.4% |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 | same |
| Partition utilization | 52% at start | 52.4% at floorplan, 53.7% final | | |
| Channels between lanes | at most 10 um | | 4.5 to 7.6 um | same |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.19% | 0.87% | 0.53% |
| Retire rate | 4 uops per cycle | | 4.00 | |
| Retire latency | at most 8 cycles | | 6 | |
| Restart latency | at most 13 cycles | | 12 | |
| Cells | about 24,000 a lane, 15,000 top at synthesis | 26,349 (23,889 without buffers) | 16,168; 206,188 over both levels | same synthesis |
| Padding rule | one site each side | pass | pass (5,753 cells) | pass |
| Clock trunk layers | M5-M6 lane, M6-M7 top | 14 wires off M5-M6 (**fails**) | 395 wires (**fails**) | 248 wires (**fails**) |
| Reserved M7 tracks | no block shape | | pass | pass |
| DRC, LVS | no error class beyond a stock block | 0, pass | 0, pass | 0, pass |
| Power at the workload | | 9.22 mW | 88.7 mW | 85.5 mW |

The bench figures come from the sign-off runs of both levels, and every
layout figure from the runs named, on the RTL of commit `338d9d0`.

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
