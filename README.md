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

![Top level of version 2 after the head timer ECO, top run 49](runs/head_timer_layout.png)

*Top level of version 2 at this commit (top run 49): the head timer ECO on
top run 48. The eight lanes stand in a row on the south edge, the spine
strip to the north and the fenced commit, dispatch and restart units in
the east column.*

## Version 2

Version 2 of the block (ID.VERSION = 0x02) adds a head timer that reports a
retire stall in ERROR_STATUS.HEAD_TIMEOUT, with its limit in
CTRL.HEAD_TIMEOUT (`doc/interface.rst` section 3.6). No port, latency or
other register changes. The change is a functional ECO on the routed top of
version 1: the committed RTL, constraints, scripts and locked testbench are
version 1's, and `make` builds and signs off its databases. The RTL,
testbench and model changes are patches in `eco/`, which `make` applies to
a copy under `build/eco/head_timer/`, and the ECO has its own sign-off
configuration, `signoff/vrob_head_timer.toml`, with the same locked limits,
a `[frozen]` table against the start database and its own goals
(`runs/top_r36_head_timer_eco.rst`). Every ECO script and patch is still
needed by the new layout, so none has left the build.

## Targets and results

The table compares the specification's targets with sign-off's figures of
lane run 26, top run 48 (version 1) and top run 49 (version 2, the head
timer ECO on top run 48), all signed off on `43d441d`
(`runs/release_r12_reset_entry.rst`), and with the project's own checks of
the same build folder. Top run 48's sign-off folder is
`build/signoff/vrob_s2/` (copied to `build/signoff/vrob/` for the
hand-off of version 1). Figures that rest on the typical-only memory model are
estimates.

| Target | Specification | Lane run 26 | Top run 48 (version 1) | Top run 49 (version 2) |
|---|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | +26.8 ps | +26.1 ps | +29.3 ps |
| Setup at TT and FF | slack >= 0 | +95.3, +124.5 ps | +205.5, +292.6 ps | +205.2, +271.3 ps |
| Hold at SS, TT, FF | slack >= 0 | +36.0, +22.6, +11.5 ps | +28.6, +16.5, +10.1 ps | +24.2, +12.7, +5.2 ps |
| Flat setup at SS, TT, FF | slack >= 0 | | +26.1, +205.5, +292.6 ps | +26.8, +205.2, +271.3 ps |
| Flat hold at SS, TT, FF | slack >= 0 | | +28.6, +16.5, +10.1 ps | +24.2, +12.7, +5.2 ps |
| Hold at the lane inputs, flat at FF | slack >= 0 | | +13.38 ps | +12.41 ps |
| Skew | 100 ps | 49.5 ps within the lane | flat 76.8, 53.8, 50.0 ps (SS, TT, FF) | flat 76.8, 53.6, 50.0 ps |
| Insertion, flat at SS | 600 ps `vclk`, 710 ps `cfg_clk` | | 536.2 ps, 503.8 ps | 536.2 ps, 503.7 ps |
| Pin offset between `vclk` and `cfg_clk` | stated and timed | | 25 ps, timed | 25 ps, timed |
| SLVT share | at most 25% of cells | 0.5% | 1.0% | 1.0% |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 | unchanged |
| Partition utilization | 52% at start | 52.5% final | | |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.26% VDD, 0.20% VSS | 0.51%, worse rail | 0.51%, worse rail |
| Retire rate | 4 uops per cycle | | 4 | 4 |
| Retire latency | at most 8 cycles | | 6 (7 at most in the bench) | 6 (7 at most in the bench) |
| Restart latency | at most 13 cycles | | 12 | 12 |
| Cells | about 24,000 a lane, 15,000 top at synthesis | 26,543 | 16,273 | 16,443 |
| Padding rule | one site each side | pass (8,564 cells) | pass (5,763 cells) | pass (5,854 cells) |
| Clock trunk layers | M5-M6 lane, M6-M7 top | pass (231 trunk nets) | pass (118 trunk nets) | pass (118 trunk nets) |
| Reserved M7 tracks | no block shape | | pass (9,809 M7 shapes) | pass (9,909 M7 shapes) |
| Lane clock pin clearance to M7 straps and bands | 0.25 um | | 0.260 um | 0.260 um |
| DRC, LVS | no error class beyond a stock block | 0, pass | 0, pass | 0, pass |
| Scan shift | every chain | 4 chains | 36 chains | 36 chains |
| Power at the workload (TT) | | 9.23 mW | 85.35 mW, the eight lanes included | 85.41 mW, the eight lanes included |
| Delay cells (`make hold-buffers`, project target) | at most 10,000 over the block | 995 | 1,118; block 9,078 | 1,141; block 9,101 |
| Setup at SS (project target) | at least +10 ps | +26.8 ps | +26.1 ps | +29.3 ps |
| ECO goals | cells added at most 666, start cells moved 0, nets rerouted at most 864 | | | 455 added, 0 moved (63 swept cells removed), 772 rerouted |

Each sign-off figure is a `report.json` figure of the level's sign-off
folder (`build/signoff/vrob_lane/`, `build/signoff/vrob_s2/` for top run 48,
`build/signoff/vrob_head_timer/`). Setup is `setup_slack_func_CORNER_ns`,
hold is the lower of `hold_slack_func_CORNER_ns` and
`hold_slack_shift_CORNER_ns`, cells are `synth_cells`, skew within the lane
is `clock_skew_ns`, port skew is the `clocks` check's
`port_skew/func/CORNER/vclk` item, IR drop its `ir` items, and power
`power_mw`. `scripts/readme_targets.py --lane DIR --top DIR` prints the
setup, hold and cell rows from two folders. The flat rows come from
`scripts/flat_timing.tcl` (`make top-flat`, for top run 48 with
`TOP_SIGNOFF=build/signoff/vrob_s2`), and the SLVT, utilization,
padding, trunk and M7 rows from `make lane-rules lane-cells top-rules
top-cells` and the same scripts on the ECO's database.

## Releases

Each release is one commit, built by one `make signoff` on a clean clone
and then judged by `signoff run signoff/NAME.toml --release` at both
levels. The following table gives the releases, whose records are
`runs/release_r02_rebuild.rst`, `runs/release_r03_rebuild.rst`,
`runs/release_r05_rebuild.rst`, `runs/release_r06_rebuild.rst`,
`runs/release_r07_rebuild.rst` and `runs/release_r08_rebuild.rst`. Release
1.4 has three configurations: the lane, release 1.3's top and the top after
the head timer ECO.

| Version | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `bfc213e` | lane 14, top 17 | SIGNOFF PASS at both levels, also with `--release`. Not signed off in full, because the top's clock trunk layer rule failed with 79 wires. | First release. Since the clean rebuild of commit `c6a9b04`, the lane meets setup with its registered head select and wider ECO margins, and the top repairs hold at the lane inputs with 11 ps for the lane view's error. |
| 1.1 | `f7a43b0` | lane 15, top 20 | SIGNOFF PASS at both levels, also with `--release`. Signed off in full. | The top's clock trunks are routed alone and held after the tree, with their pins clear of the M6 supply pairs, so no trunk wire lies off M6 and M7. |
| 1.2 | `058c404` | lane 20, top 30 | SIGNOFF PASS at both levels with `lock` compared, also with `--release`. Every own check passed. The project's setup target at SS (+10 ps) is missed at the top (+5.0 ps). Built by `make signoff` of `5017b8f` on a clean clone and then of `058c404` in the same clone, which reran only the top's ECO and every check. | Hold recovery: 9,445 delay cells over the block against 19,993 (delay cells for hold repair, the lane's scan chains ordered by clock arrival after the tree, the top's east foot branch at the `vclk` mean), far leaf sinks moved to their nearest leaf buffer in the top's ECO. Cells, cell area and power fall at both levels. |
| 1.3 | `13d9f61` | lane 22, top 34 | SIGNOFF PASS at both levels with `lock` compared, also with `--release`. Every own check passed, and every project target is met. Built by one `make signoff` from an empty build folder. | A setup pass of threshold voltage swaps alone after the top's ECO, which keeps every wire: three swaps take setup at SS from +5.0 to +20.2 ps at the top and flat. Hold, cells and cell area are release 1.2's, and power rises by 1.3 uW at the top. |
| 1.4 | `1c30c88` (hand-off scripts `f46fa0d`) | lane 24, top 41, ECO top 42 | SIGNOFF PASS for the lane, release 1.3's top and the ECO (`signoff/vrob_head_timer.toml`, 30 checks) with `lock` compared, in one `make signoff` from an empty build folder; `--release` then read SIGNOFF PASS on all three (29, 30 and 31 checks). Every own check passed, and every project target is met. The hand-off step of that run stopped on a name check of its scripts, fixed in `f46fa0d` and run again on the same databases. | Version 2: the head timer as a functional ECO on release 1.3's routed top, with its own sign-off configuration. |

The repairs after release 1.4 are not yet a release (section Status).

## Status

At commit `43d441d` (the build inputs of this commit) every configuration
reads **SIGNOFF PASS** with `lock` compared and `--record`: the lane,
lane run 26, 28 checks; the version 1 top, top run 48, 29
checks; and the head timer ECO on it, top run 49, 30 checks
(`runs/release_r12_reset_entry.rst`). Top runs 48 and 49 carry the reset
entry repair: each reset synchroniser's second stage alone decides the edge
at which its domain takes an assertion (`runs/rtl_r02_reset_entry.rst`).
The figures come from one build folder, with the steps of
`scripts/signoff_all.sh` after the lane's build run by hand in the
script's order; no `make signoff` from an empty build folder and no
`--release` run has been made of this design, so it is not a release:
release 1.4 (`1c30c88`) is the last release.

- Lane: **closed** in lane run 26 (layout unchanged since the earlier
  rebuild; signed off again with this commit's testbench).
- Top, version 1: **closed** in top run 48.
- Head timer ECO, version 2: **closed** in top run 49 on top run 48.
- Own checks: every step run passed: the yield rules, cell mix, delay
  cells, scan shift over 36 chains and the layout pictures of both tops,
  flat timing and hold at the lane inputs, the four-state runs, both
  largest head timer limit runs, `make reset-reach` and
  `make reset-reach-bad`, and the hand-off of version 2 (`make
  handoff-release`: 69 files, every hand-off SDC within 0.06 ps of the
  committed SDC's port slacks at both levels).
- CI (`.ci/run`, with an empty `HOME`) passed on `43d441d` (9 passed, 0
  failed); the commits after it change documents and run records only.
- Function checks: all twelve bench runs pass, coverage is complete, and
  the mutant survivors are the lane's 109, the top's 4, 21 and 104, and in the
  head timer ECO's run 4, 22, 95 and 104 (`doc/verification.rst` section
  7.2).

Open, and weaknesses:


- The top's ECO stage (`flow/top/eco.tcl`) and the head timer ECO's repair
  (`flow/top/head_timer_place.tcl`) still read the functional SDC before
  the parasitics, so their repairs count port budgets from a reference
  register chosen without parasitics.
- `scripts/reset_reach.py` decides "forced" from 4,096 random values of
  each cone's inputs, not by proof.
- Mutant 95 of the head timer ECO's run (a stuck-at-1 of one lane's
  retire select term, `rtl/lane/vrob_lane_entries.sv` line 122) survives
  there, while the version 1 run proves the same mutant, also number 95,
  equivalent; the lane's RTL is the same in both. Sign-off's proof of it
  in the head timer run did not conclude, and no test can catch an
  equivalent mutant.
- The reset synchroniser's second stage can itself go metastable on an
  assertion close to a clock edge; it has the rest of the cycle to settle
  before the registers behind it sample it, and no MTBF figure was
  computed.
- The head timer ECO reroutes nets that are not its own: sign-off counts
  772 rerouted nets in top run 49 (goal at most 864), while the ECO after
  repair has 554 nets of its own and its route stage routed 714. Which
  held nets make up the difference was not broken down for this run; in
  top run 44 they were held nets whose M1 or M2 wires cross a new cell.
  The change's rule that only the ECO's own nets are rerouted is not met,
  and placing new cells clear of held M1 and M2 wires was not tried
  (`runs/top_r36_head_timer_eco.rst`).
- Carried from release 1.3: the top's M7 straps stand 0.272 um west of the
  positions that `flow/top/floorplan.py` intends (the clock pin clearance
  rule passes at 0.260 um against 0.250 um), and the top has 16,273 cells
  at synthesis (top run 48) against an estimate of 15,000.

## Hand-off views

`make views` builds both levels and the ECO and writes their views into
`build/handoff/vrob_lane/` and `build/handoff/vrob/`: the lane and the top
after the head timer ECO, whose reports come from the ECO's sign-off folder
(`make handoff-release`; `make handoff` alone hands over the version 1
top). The reports need each level's sign-off
folder, so after `make signoff` (which ends with this hand-off) run `make
handoff-release` alone: `make views` would run some flow stages again. The
manifest names the database that each level's views were written from and
lists every file with its checksum, commit and run. None of them is
committed. For each level they are:

- GDS of the routed database after its ECO, the final netlist and its SPEF;
- LEF with outline, pins and obstructions (the top's leaves the SoC's
  reserved M7 tracks free);
- Liberty at SS, TT and FF, each written in its own session from
  constraints without a driving cell;
- stand-alone SDCs of the `func` and `shift` modes at each corner, with
  every budget's reference resolved to numbers;
- reports: setup and hold per mode and corner, static IR drop per rail,
  DRC and LVS summaries, the three yield rules, the SLVT share and
  utilization.

`doc/integration.rst` is the datasheet for the SoC team: pins, clocks,
resets, port budgets, the M7 reservation, power, scan, the memories, the
known risks and the yield rule scripts.

## RTL freeze

RTL freeze was declared at commit `338d9d0`. Commit `c0cab60` changed the
lane after it, with the reasons listed in `runs/runs.rst` section 3: the
head select for lane run 11's setup miss, and the mask bit clear for
review finding S2. Lane runs 12 to 15 and top runs 16 to 20 are built on that RTL.

## Building and testing

The project needs these tools, all installed on the build machine:
`signoff` (the machine's sign-off command, which judges every level),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the function checks of every landing: `signoff run signoff/vrob.toml --only lock,design,bench,coverage,mutants` |
| `bash .ci/run` | the CI script: `make test`, `make test-head-timer` and then `make reset-reach` and `make reset-reach-bad`, the lane flow through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset simulation |
| `make lane`, `make lane-views` | the lane partition to GDS, then its abstract and timing views |
| `make top` | the top level to GDS on the lane's views, with its clock trunks routed alone and held after the tree (`make top-trunks`) |
| `make top-eco-vt` | the setup pass of threshold voltage swaps on the top ECO's kept result, with its wire comparison (a step of `make top`) |
| `make views` | both levels, the head timer ECO and release 1.4's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDCs per mode and corner, reports and a manifest; the reports come from each level's sign-off folder, so it needs `make signoff`'s folders, and after `make signoff` `make handoff-release` writes the views alone |
| `make signoff` | `scripts/signoff_all.sh`: both levels from committed files to GDS, `signoff run --record` at both levels (the lane's beside the top's build), the project's own checks, scan shift, the four-state run, the layout pictures and the hand-off views; each step's log and time and the wall time go to `build/signoff_all/` |
| `make hold-buffers`, `make top-lane-hold` | every delay cell of both final databases by endpoint class, with the block's total against the target of 10,000, and hold at each lane input through the lane's timing view against flat timing |
| `make model` | the Murphi models of the message protocol and the pipeline |
| `make reset-reach` | `scripts/reset_reach.py` on both tops and on the lane alone: every flop whose next state depends on a reset synchroniser's output must be forced to a constant by the asserted reset, and a synchroniser's output may reach the next state of one flop only |
| `make reset-reach-bad` | the same check on a copy whose synchronisers set both stages asynchronously (`tests/reset_entry/async_output.patch`), which must fail |
| `make test-head-timer` | the function checks of version 2 on the patched copy: `signoff run signoff/vrob_head_timer.toml --only lock,design,bench,coverage,mutants` (a CI step) |
| `make head-timer` | the head timer ECO on the signed-off top: patched copy, its synthesis, cone copy, repair, placement, held-net route, fill, swap pass, final report and GDS |
| `make head-timer-limit`, `make head-timer-limit-bad` | the directed run of the largest head timer limit, and the same run on a copy one count late, which must fail |

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top level (`rtl/top`) and the memory, clock-gate and synchroniser wrappers (`rtl/lib`) |
| `tb/`, `tests/` | the top-level testbench, the memory model and the cases that the reference model generates |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the SDCs of each level by mode: `func.sdc` for flow and sign-off, `func_case.sdc` for sign-off's functional mode, `func_flow.sdc` for the flow after the tree, `shift.sdc` |
| `flow/` | ORFS configurations and the Tcl and Python scripts of every stage, for both levels |
| `eco/` | the head timer ECO: RTL, model and testbench patches of version 2, the directed limit bench and the ECO's make rules |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks (yield rules, flat timing, cell mix, scan shift, four-state reset, reset reach, floorplan) |
| `doc/` | the design specification, the interface specification, integration notes, the review table, model checking and verification |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
