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

![Top level after routing, run 20](runs/top_layout.png)

*Top level of the rebuild of commit `f7a43b0` (top run 20) after detailed
routing and its ECO: the eight lanes in a row on the south edge, the spine
strip to the north and the fenced commit, dispatch and restart units in
the east column.*

## Targets and results

The table compares the specification's targets with sign-off's figures of
the rebuild of commit `f7a43b0` (lane run 15 and top run 20) and with the
project's own checks in the same run. Lane run 15 repeats lane run 14 to
the byte. Figures that rest on the typical-only memory model are
estimates.

| Target | Specification | Lane run 15 | Top run 20 |
|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | +15.7 ps | +11.7 ps |
| Setup at TT and FF | slack >= 0 | +127.7, +183.9 ps | +218.9, +273.3 ps |
| Hold at SS, TT, FF | slack >= 0 | +17.6, +7.9, +2.3 ps | +29.0, +17.4, +10.0 ps |
| Flat setup at SS, TT, FF | slack >= 0 | | +11.7, +218.9, +273.3 ps |
| Flat hold at SS, TT, FF | slack >= 0 | | +17.6, +7.9, +2.3 ps |
| Skew | 100 ps | 55.6 ps within the lane | flat 71.0, 46.0, 45.3 ps (SS, TT, FF) |
| Port skew (sign-off) | 62.5 ps | 31.9, 24.2, 19.8 ps | 20.8, 14.4, 15.2 ps (`vclk`, SS, TT, FF) |
| Insertion, flat at SS | 600 ps `vclk`, 710 ps `cfg_clk` | | 537.2 ps, 503.5 ps |
| SLVT share | at most 25% of cells | 0.3% | 1.3% |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 |
| Partition utilization | 52% at start | 53.3% final | |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.24% VDD, 0.21% VSS | 0.50% VDD, 0.65% VSS |
| Retire rate | 4 uops per cycle | | 4 |
| Retire latency | at most 8 cycles | | 6 (7 at most in the bench) |
| Restart latency | at most 13 cycles | | 12 |
| Cells | about 24,000 a lane, 15,000 top at synthesis | 26,346 | 16,168 |
| Padding rule | one site each side | pass (8,054 cells) | pass (5,753 cells) |
| Clock trunk layers | M5-M6 lane, M6-M7 top | pass, 0 wires | pass, 0 wires |
| Reserved M7 tracks | no block shape | | pass (9,971 M7 shapes) |
| DRC, LVS | no error class beyond a stock block | 0, pass | 0, pass |
| Power at the workload (TT) | | 9.37 mW | 87.0 mW, the eight lanes included |

Each sign-off figure is a `report.json` figure of the level's sign-off
folder (`build/signoff/vrob_lane/`, `build/signoff/vrob/`). Setup is
`setup_slack_func_CORNER_ns`, hold is the lower of
`hold_slack_func_CORNER_ns` and `hold_slack_shift_CORNER_ns`, and cells
are `synth_cells`. `scripts/readme_targets.py --lane DIR --top DIR` prints
those four rows from the two folders. The flat rows come from
`scripts/flat_timing.tcl` (`make top-flat`). The top's setup at TT and FF
was given here as +219.3 and +309.0 ps before; sign-off's timing of top
run 21, which rebuilds top run 20's flow on this machine, reads +218.9 and
+273.3 ps (`signoff run signoff/vrob.toml --only slack`).

## Releases

Each release is one commit, built by one `make signoff` on a clean clone
and then judged by `signoff run signoff/NAME.toml --release` at both
levels. The following table gives the releases, whose records are
`runs/release_r02_rebuild.rst` and `runs/release_r03_rebuild.rst`.

| Version | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `bfc213e` | lane 14, top 17 | SIGNOFF PASS at both levels, also with `--release`. Not signed off in full, because the top's clock trunk layer rule failed with 79 wires. | First release. Since the clean rebuild of commit `c6a9b04`, the lane meets setup with its registered head select and wider ECO margins, and the top repairs hold at the lane inputs with 11 ps for the lane view's error. |
| 1.1 | `f7a43b0` | lane 15, top 20 | SIGNOFF PASS at both levels, also with `--release`. Signed off in full. | The top's clock trunks are routed alone and held after the tree, with their pins clear of the M6 supply pairs, so no trunk wire lies off M6 and M7. |

## Status

Release 1.1 is commit `f7a43b0`, and it is signed off in full. One `make
signoff` on a clean clone of that commit, beside the working checkout and
with an empty build folder, built both levels from committed files and
gave **SIGNOFF PASS at `vrob_lane` (lane run 15) and at `vrob` (top run
20)**, the `lock` check comparing the locked limits at both. Only SIGNOFF
PASS is signed off. Every own check of the run passed: the three yield
rules at both levels, flat timing, skew and insertion at every corner, hold
at the lane inputs through the lane's view and flat, the SLVT share,
utilization, scan shift through all 36 chains and the four-state reset run.
`signoff/pending` is empty. The run took 255 min of wall time to the end
of `make signoff`, and `make views` then wrote the hand-off in 8 min
without rebuilding anything. The release bars (`signoff run
signoff/NAME.toml --release`) then read SIGNOFF PASS at both levels, with
29 checks passed at the lane and 30 at the top
(`runs/release_r03_rebuild.rst`, which gives every step, figure and miss).
CI (`bash .ci/run`) passed all 6 steps with an empty HOME on fresh clones
of commit `f7a43b0` (17 min) and of commit `1a0fd87` (13 min), which
changes only documents after it.

Closed in this release:

- Top clock trunk layers: from 79 wires off M6 and M7 (top run 17) to 0
  (top run 20). The top's trunks are now routed alone after the tree and
  held until the rest is routed, as in the lane, and each trunk cell with a
  pin under an M6 supply pair is first moved to the nearest row that clears
  it. Pins under the pairs had left router markers at the edges of their
  pin windows, and their trunks had gone to the main route, which ran them
  off M6 and M7 (`runs/trunk_r02_top_pass.rst`,
  `runs/trunk_r03_pin_clearance.rst`).
- The ECO's fallback reroute of every net keeps the routed trunks' wires,
  and an ECO stage whose final report stops no longer leaves its file
  target behind.
- The stand-alone SDCs of the hand-off were compared with the committed
  SDCs again, on lane run 15 at FF and top run 20 at SS, and the worst
  port slacks agree within 0.04 ps (`doc/integration.rst`, section 5).

Open:

- Release 1.2 (hold recovery): the hold target is met on the rebuild of
  commit `727d9b5` (9,445 delay cells), but its top failed sign-off's
  clock slew check, and the fix leaves setup at SS at +5 to +6 ps against
  the project's +10 ps target (section "Work after release 1.1").
- Mutants: the top's bench catches 28 of 30 mutants and 19 of 20 control
  mutants, and the lane's 30 of 30 and 19 of 20. The survivors are listed
  in `doc/verification.rst`.
- The top has 16,168 cells at synthesis against an estimate of 15,000.

## Work after release 1.1

The commits after release 1.1 recover hold repair, which held 2,055 delay
cells in each lane and 3,553 in the top, 19,993 over the block by
`make hold-buffers` (which counts every cell that only adds delay, clock
delay buffers included). The project's target is at most 10,000, with no
loss of timing margin, cells, cell area or power. No release 1.2 has passed
sign-off yet, so release 1.1 stays the released design, and the targets table
above gives its figures.

- Causes: `runs/hold_r01_causes.rst` splits every repaired hold check of
  lane run 16 and top run 21 (release 1.1's flow rebuilt) into its terms.
- Attempt 1 (commit `1b7a99c`, `runs/hold_r02_delay_cells.rst`): hold
  repair with `HB4xp67` delay cells at both levels, and the east foot
  branch at the vclk mean. The block fell to 10,160, and the top's setup at
  SS to +8.9 ps, below the +10 ps target.
- Attempt 2 (commit `727d9b5`, `runs/hold_r03_scan_order.rst`): the lane's
  scan chains reordered by clock arrival after the tree, and the top's ECO
  repairing setup to 25 ps before its hold pass. Its ECO on top run 22
  (top run 23) lifted setup at SS from +8.9 to +17.8 ps.
- A third change, the top ECO's hold margin at 4 ps instead of 10, was
  tried on top run 22 only (top run 24: 1,497 delay cells at the top,
  +4.7 ps of hold). It is not in the flow.

A clean `make signoff` of commit `727d9b5` beside the checkout
(`runs/release_r04_rebuild.rst`) built lane run 19 and top run 25:

| Figure | Release 1.1 lane (run 15) | Lane run 19 | Release 1.1 top (run 20) | Top run 25 |
|---|---|---|---|---|
| Delay cells (`make hold-buffers`) | 2,055 | 1,002 | 3,553 | 1,429 |
| Final standard cells | 29,868 | 28,800 | 24,614 | 22,497 |
| Cell area | 4,310.9 um2 | 4,261.8 um2 | 3,213.8 um2 | 3,109.9 um2 |
| Power at the workload (TT) | 9.37 mW | 9.13 mW | 87.0 mW | 84.7 mW |
| Setup WNS at SS, TT, FF | +15.7, +127.7, +183.9 ps | +24.4, +167.2, +216.8 ps | +11.7, +218.9, +273.3 ps | +14.0, +205.2, +263.4 ps |
| Hold WNS at SS, TT, FF | +17.6, +7.9, +2.3 ps | +11.1, +13.6, +3.2 ps | +29.0, +17.4, +10.0 ps | +27.6, +16.2, +10.1 ps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS | SIGNOFF FAIL on `clocks` |

The block holds 8 x 1,002 + 1,429 = 9,445 delay cells, so the hold target
is met. About 420 of the top's reduction is a run-to-run variation of its
tree (the lanes' clock pins came about 10 ps earlier than in top run 22),
not a designed change. With top run 22's lane-input class the block would
hold about 9,870.

Cells, cell area and power fall at both levels, and setup at SS rises at
both. Setup at TT and FF falls at the top by 13.7 and 9.9 ps and stays
above +205 ps. The lane reads SIGNOFF PASS with `lock` compared, and also
with `--release`. **The top reads SIGNOFF FAIL**: 28 checks passed, and
`clocks` failed on two clock pins at 84.3 ps of slew at TT against 60 ps.
The tree step had left two spine registers 92 and 88 um from their leaf
buffers. Commit `727d9b5` is therefore not a release.

Commit `d84c7e3` moves every register more than 40 um from its leaf buffer to
the nearest leaf buffer in the top's ECO (`runs/top_r26_leaf_reach.rst`).
On top run 25's routed base (top run 26) `clocks` passed with 26.9 ps of
worst clock slew, but setup at SS came out at +5.0 ps, because the ECO's
reroute took 20 ps from paths that its setup pass had left at +25 ps.
A setup pass at 40 ps instead of 25 (top run 27) ended at +6.0 ps, on the
same path, so it was not taken. The ECO repairs setup on the parasitics
from before its reroute, and the reroute lengthened the worst path by
7.9 ps against run 25. Release 1.2 needs that loss removed and then a
clean `make signoff` of the resulting commit. In that rebuild `make
handoff` also failed at the top: the SDC comparison reads sign-off's
Liberty copies from the top's sign-off folder, which holds none (the
lane's comparison passed within 0.047 ps).

CI (`bash .ci/run`) passed all 6 steps with an empty HOME on a fresh clone
of commit `727d9b5`, run with 4 flow threads and 3 sign-off jobs because
the rebuild shared the machine (24.5 min). The later commits change the
top's ECO stage, which CI does not run, and documents.

Also changed after release 1.1:

- Equal databases now give equal GDS files. KLayout stamps the library
  and every cell with the time of writing, and those dates were the only
  difference between the GDS files of equal databases.
  `scripts/gds_timestamps.py` clears them after each GDS step.
- `make views` compares every hand-off SDC with the committed SDC of its
  mode at SS, TT and FF at both levels, port by port, within 0.06 ps
  (`doc/integration.rst`, section 5). On lane run 16 every mode and corner
  agreed within 0.054 ps.
- The Makefile and the datasheet give both measured shift-mode means.
  Sign-off's equals the functional one, while OpenSTA on the kit's clock
  gate view leaves the gated registers out (260.25 against 281.44 ps at
  SS on lane run 16).

## Hand-off views

`make views` (after `make signoff`) writes both levels' views into
`build/handoff/vrob_lane/` and `build/handoff/vrob/`, with a manifest that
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
| `bash .ci/run` | the CI script: `make test`, the lane flow through global placement, `signoff run --early` on both levels, the floorplan check and the four-state reset simulation |
| `make lane`, `make lane-views` | the lane partition to GDS, then its abstract and timing views |
| `make top` | the top level to GDS on the lane's views, with its clock trunks routed alone and held after the tree (`make top-trunks`) |
| `make views` | both levels and their hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDCs per mode and corner, reports and a manifest; the reports come from each level's sign-off folder, so it follows `make signoff` |
| `make signoff` | `scripts/signoff_all.sh`: both levels from committed files to GDS, `signoff run --record` at both levels (the lane's beside the top's build), the project's own checks, scan shift, the four-state run, the layout pictures and the hand-off views; each step's log and time and the wall time go to `build/signoff_all/` |
| `make hold-buffers`, `make top-lane-hold` | every delay cell of both final databases by endpoint class, with the block's total against the target of 10,000, and hold at each lane input through the lane's timing view against flat timing |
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
