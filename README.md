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

![Top level of version 2 after the head timer ECO, top run 44](runs/head_timer_layout.png)

*Top level of version 2 at this commit (top run 44): the head timer ECO on
top run 43, the top built after the reset repairs. The eight lanes stand in
a row on the south edge, the spine strip to the north and the fenced
commit, dispatch and restart units in the east column.*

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
lane run 25, top run 43 (version 1) and top run 44 (version 2, the head
timer ECO on top run 43), each from a `signoff run --record` of its own on
the databases of one build folder (`runs/release_r09_repairs.rst`), and
with the project's own checks on the same databases. No single `make
signoff` of this commit has completed, so these figures are not a release
(section Status). Figures that rest on the typical-only memory model are
estimates.

| Target | Specification | Lane run 25 | Top run 43 (version 1) | Top run 44 (version 2) |
|---|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | +22.5 ps | +25.9 ps | +23.3 ps |
| Setup at TT and FF | slack >= 0 | +72.5, +102.1 ps | +198.3, +277.8 ps | +198.3, +275.9 ps |
| Hold at SS, TT, FF | slack >= 0 | +36.5, +22.2, +9.2 ps | +27.2, +16.4, +7.4 ps | +26.9, +16.4, +9.3 ps |
| Flat setup at SS, TT, FF | slack >= 0 | | +22.5, +198.3, +277.8 ps | +22.5, +198.3, +275.9 ps |
| Flat hold at SS, TT, FF | slack >= 0 | | +27.2, +16.4, +7.4 ps | +26.9, +16.4, +9.3 ps |
| Hold at the lane inputs, flat at FF | slack >= 0 | | +12.34 ps | +12.34 ps |
| Skew | 100 ps | 51.4 ps within the lane | flat 71.2, 57.2, 54.3 ps (SS, TT, FF) | flat 71.2, 57.2, 54.3 ps |
| Insertion, flat at SS | 600 ps `vclk`, 710 ps `cfg_clk` | | 537.8 ps, 496.7 ps | 537.8 ps, 500.6 ps |
| Pin offset between `vclk` and `cfg_clk` | stated and timed | | 25 ps, timed | 25 ps, timed |
| SLVT share | at most 25% of cells | 0.4% | 0.7% | 0.7% |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 | unchanged |
| Partition utilization | 52% at start | 52.4% final | | |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.25% VDD, 0.20% VSS | 0.58% VDD, 0.50% VSS | 0.58% VDD, 0.50% VSS |
| Retire rate | 4 uops per cycle | | 4 | 4 |
| Retire latency | at most 8 cycles | | 6 (7 at most in the bench) | 6 (7 at most in the bench) |
| Restart latency | at most 13 cycles | | 12 | 12 |
| Cells | about 24,000 a lane, 15,000 top at synthesis | 26,543 | 16,209 | 16,474 |
| Padding rule | one site each side | pass (8,564 cells) | pass (5,724 cells) | pass (5,810 cells) |
| Clock trunk layers | M5-M6 lane, M6-M7 top | **fail**, 1 wire (1.31 um on M2) | **fail**, 1 net without wire | **fail**, 1 net without wire |
| Reserved M7 tracks | no block shape | | pass (9,866 M7 shapes) | pass (9,950 M7 shapes) |
| Lane clock pin clearance to M7 straps and bands | 0.25 um | | 0.260 um | 0.260 um |
| DRC, LVS | no error class beyond a stock block | 0, pass | 0, pass | 0, pass |
| Scan shift | every chain | 4 chains | 36 chains | 36 chains |
| Power at the workload (TT) | | 9.23 mW | 85.44 mW, the eight lanes included | 85.50 mW, the eight lanes included |
| Delay cells (`make hold-buffers`, project target) | at most 10,000 over the block | 991 | 1,713; block 9,641 | 1,749; block 9,677 |
| Setup at SS (project target) | at least +10 ps | +22.5 ps | +25.9 ps | +23.3 ps |
| ECO goals | cells added at most 690, start cells moved 0, nets rerouted at most 898 | | | 478 added, 0 moved (56 swept cells removed), 811 rerouted |

Each sign-off figure is a `report.json` figure of the level's sign-off
folder (`build/signoff/vrob_lane/`, `build/signoff/vrob/`,
`build/signoff/vrob_head_timer/`). Setup is `setup_slack_func_CORNER_ns`,
hold is the lower of `hold_slack_func_CORNER_ns` and
`hold_slack_shift_CORNER_ns`, cells are `synth_cells`, skew within the lane
is `clock_skew_ns`, port skew is the `clocks` check's
`port_skew/func/CORNER/vclk` item, IR drop its `ir` items, and power
`power_mw`. `scripts/readme_targets.py --lane DIR --top DIR` prints the
setup, hold and cell rows from two folders. The flat rows come from
`scripts/flat_timing.tcl` (`make top-flat`), and the SLVT, utilization,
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

This commit is **not signed off**, and it is not a release: release 1.4
(`1c30c88`) is the last release. The figures in the tables above are those
of lane run 25 and top runs 43 and 44 (`runs/release_r09_repairs.rst`);
the trunk rule repairs after them were run in part
(`runs/release_r10_trunks.rst`):

- Lane: **closed** in lane run 26, built and signed off by `make signoff`
  of `4734992` and again of `4a2c025`: SIGNOFF PASS with `lock` compared
  (28 checks), setup at SS +26.8 ps, hold at FF +11.5 ps, and every own
  check passes, the clock trunk layer rule included (the trunk escape
  rounds now cut apart meeting pin windows of one trunk). `make lane` no
  longer routes the lane again when called twice.
- Top: **open**. Top run 45 (on lane run 26) stops in its ECO stage's
  flavour swap pass on a hold miss at FF of -1.42 ps from `axil_arvalid` to
  `u_config.rresp_error_q`, so neither top configuration has a final
  database or a sign-off at this commit. The empty leaf buffer of top run 43
  is removed at the tree stage now; the unguided `vclk` route of the ECO
  stage is given guides on M6 and M7, which passed the trunk rule on a
  scratch database only.
- Head timer ECO: **open**, not built on top run 45. On top run 45's first
  database it missed hold by 21.6 ps through its new read data cone; the fix
  in `4a2c025` has not run. Its goals and frozen exceptions are now written
  from the patch report (`make head-timer-frozen`, a step of `make signoff`).
- No `--release` run, and CI was not run on the commits after `3c9b4cc`
  (CI passed 8 of 8 on `4c9dfdd`).
- The function checks are unchanged since `4c9dfdd`: all twelve bench runs
  pass, coverage is complete, and the mutant survivors are the top's
  numbers 4, 21 and 104 and the lane's 109 (`doc/verification.rst` section
  7.2).

Open, and weaknesses:

- The top's ECO flavour swap pass needs a hold step that keeps every
  wire; the pass of slower flavours that was tried crashed and is not
  committed.
- The ECO's patched copy was made again after the testbench changed, at
  `fd8053a`, and its synthesis was not run again (the RTL is the same), so
  `make` sees the ECO's synthesis as older than its copy.
- `make handoff-release` of `fd8053a` wrote the views of lane run 25 and
  top run 44 (69 files; the manifest names both databases, and the top's
  reports give the trunk layer miss). The integration notes' measured
  tables still give release 1.4's runs (lane run 22, top runs 34 and 40)
  and were not written again for these runs.
- A `vrob_lane` and the dispatch port can each see a `vrst_n` assertion
  close to a `vclk` edge at that edge or the next, since the spine's reset
  registers and the dispatch ready register sample the synchroniser's
  output (`runs/rtl_r01_reset_repairs.rst`).
- `scripts/reset_reach.py` decides "forced" from 4,096 random values of
  each cone's inputs, not by proof.
- The ECO reroutes nets that are not its own: in top run 44, the 176 held
  nets whose M1 or M2 wires cross a new cell, 36 of them of the commit unit
  (811 rerouted in all, against the goal of at most 898). The change's rule
  that only the ECO's own nets are rerouted is not met, and placing new
  cells clear of held M1 and M2 wires was not tried
  (`runs/top_r36_head_timer_eco.rst`).
- Carried from release 1.3: the top's M7 straps stand 0.272 um west of the
  positions that `flow/top/floorplan.py` intends (the clock pin clearance
  rule passes at 0.260 um against 0.250 um), and the top has 16,209 cells
  at synthesis against an estimate of 15,000.

## Work after release 1.2

- Setup at SS: `make top-eco-vt` runs after the top's ECO. It extracts the
  ECO's routed result in a session of its own, repairs setup with
  threshold voltage swaps alone (`repair_timing -sequence vt_swap`, 20 ps
  margin), applies the swaps to the database with OpenDB alone, and
  compares both DEF files' wires net by net (`scripts/def_wires.py`). Its
  trials found that a database written after OpenRCX had lost 43,000
  routing patches and that a swap with the global router loaded stripped
  its nets' wires, and the stage keeps both out
  (`runs/top_r33_eco_vt.rst`).
- `scripts/doc_tables.py` prints the measured tables of
  `doc/integration.rst` from a release's sign-off folders and logs, and
  stops when a figure is missing.

## Work after release 1.1

The commits between release 1.1 and release 1.2 recover hold repair, which
held 2,055 delay cells in each lane and 3,553 in the top, 19,993 over the
block by `make hold-buffers` (which counts every cell that only adds delay,
clock delay buffers included).

- Causes: `runs/hold_r01_causes.rst` splits every repaired hold check of
  lane run 16 and top run 21 (release 1.1's flow rebuilt) into its terms.
- Attempt 1 (commit `1b7a99c`, `runs/hold_r02_delay_cells.rst`): hold
  repair with `HB4xp67` delay cells at both levels, and the east foot
  branch at the vclk mean. The block fell to 10,160, and the top's setup at
  SS to +8.9 ps.
- Attempt 2 (commit `727d9b5`, `runs/hold_r03_scan_order.rst`): the lane's
  scan chains reordered by clock arrival after the tree, and the top's ECO
  repairing setup to 25 ps before its hold pass. The rebuild of that commit
  (`runs/release_r04_rebuild.rst`, lane run 19, top run 25) met the hold
  target with 9,445 delay cells, but the top failed sign-off's clock slew
  check.
- The far leaf sink fix (commit `d84c7e3`, `runs/top_r26_leaf_reach.rst`)
  cleared the clock slew and left setup at SS at +5.0 ps (top run 26); a
  40 ps setup pass gave +6.0 ps (top run 27) and was not taken.
- A second ECO round (commit `5017b8f`, `runs/top_r28_eco_round2.rst`) did
  not route, and commit `058c404` takes it back out.
- Equal databases give equal GDS files: `scripts/gds_timestamps.py` clears
  KLayout's write dates after each GDS step.
- `make views` compares every hand-off SDC with the committed SDC of its
  mode at SS, TT and FF at both levels, port by port, within 0.06 ps.
- The Makefile and the datasheet give both measured shift-mode means.
  Sign-off's equals the functional one, while OpenSTA on the kit's clock
  gate view leaves the gated registers out (260.25 against 281.44 ps at
  SS on lane run 16).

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
| `bash .ci/run` | the CI script: `make test`, `make test-head-timer` and then `make reset-reach`, the lane flow through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset simulation |
| `make lane`, `make lane-views` | the lane partition to GDS, then its abstract and timing views |
| `make top` | the top level to GDS on the lane's views, with its clock trunks routed alone and held after the tree (`make top-trunks`) |
| `make top-eco-vt` | the setup pass of threshold voltage swaps on the top ECO's kept result, with its wire comparison (a step of `make top`) |
| `make views` | both levels, the head timer ECO and release 1.4's hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDCs per mode and corner, reports and a manifest; the reports come from each level's sign-off folder, so it needs `make signoff`'s folders, and after `make signoff` `make handoff-release` writes the views alone |
| `make signoff` | `scripts/signoff_all.sh`: both levels from committed files to GDS, `signoff run --record` at both levels (the lane's beside the top's build), the project's own checks, scan shift, the four-state run, the layout pictures and the hand-off views; each step's log and time and the wall time go to `build/signoff_all/` |
| `make hold-buffers`, `make top-lane-hold` | every delay cell of both final databases by endpoint class, with the block's total against the target of 10,000, and hold at each lane input through the lane's timing view against flat timing |
| `make model` | the Murphi models of the message protocol and the pipeline |
| `make reset-reach` | `scripts/reset_reach.py` on both tops and on the lane alone: every flop whose next state depends on a reset synchroniser's output must be forced to a constant by the asserted reset |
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
