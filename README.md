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

![Top level after routing, run 17](runs/top_layout.png)

*Top level of the release rebuild (top run 17) after detailed routing and
its ECO: the eight lanes in a row on the south edge, the spine strip to
the north and the fenced commit, dispatch and restart units in the east
column.*

## Targets and results

The table compares the specification's targets with sign-off's figures of
the release rebuild (commit `bfc213e`, lane run 14 and top run 17) and
with the project's own checks in the same run. Figures that rest on the
typical-only memory model are estimates.

| Target | Specification | Lane run 14 | Top run 17 |
|---|---|---|---|
| `vclk` setup at SS, 5% OCV | slack >= 0 | +15.7 ps | +13.0 ps; flat +13.0 ps |
| Setup at TT and FF | slack >= 0 | +127.7, +183.9 ps | +209.1, +283.5 ps |
| Hold at SS, TT, FF | slack >= 0 | +17.6, +7.9, +2.3 ps | +21.6, +15.7, +10.0 ps; flat +17.6, +7.9, +2.3 ps |
| Skew | 100 ps | 55.6 ps within the lane | flat 92.6, 64.1, 57.0 ps (SS, TT, FF) |
| Port skew (sign-off) | 62.5 ps | 31.9, 24.2, 19.8 ps | 27.6, 23.0, 21.9 ps (`vclk`, SS, TT, FF) |
| Insertion, flat at SS | 600 ps `vclk`, 710 ps `cfg_clk` | | 553.2 ps, 524.6 ps |
| SLVT share | at most 25% of cells | 0.3% | 1.3% |
| Outline | 2.2:1 rectangle | 55.08 x 172.8 um | 532.656 x 242.190 um, 2.199:1 |
| Partition utilization | 52% at start | 53.3% final | |
| Static IR drop | 3% (2.2% top, 0.8% lane) | 0.24% VDD, 0.21% VSS | 0.49% VDD, 0.61% VSS |
| Retire rate | 4 uops per cycle | | 4 |
| Retire latency | at most 8 cycles | | 6 (7 at most in the bench) |
| Restart latency | at most 13 cycles | | 12 |
| Cells | about 24,000 a lane, 15,000 top at synthesis | 26,346 | 16,168 |
| Padding rule | one site each side | pass (8,054 cells) | pass (5,753 cells) |
| Clock trunk layers | M5-M6 lane, M6-M7 top | pass, 0 wires | 79 wires (**fails**) |
| Reserved M7 tracks | no block shape | | pass (9,876 M7 shapes) |
| DRC, LVS | no error class beyond a stock block | 0, pass | 0, pass |
| Power at the workload (TT) | | 9.37 mW | 87.1 mW, the eight lanes included |

## Status

Release 1.0 is commit `bfc213e`, and it is **not signed off in full**.
Both levels pass the sign-off command, but the specification's clock trunk
layer rule, which the command does not measure, fails at the top after
three attempts. The hand-off goes on from the release rebuild's routed
databases.

One `make signoff` on a clean clone of that commit, beside the working
checkout and with an empty build folder, built both levels from committed
files and gave **SIGNOFF PASS at `vrob_lane` (lane run 14) and at `vrob`
(top run 17)**, the `lock` check comparing the locked limits at both. Only
SIGNOFF PASS is signed off. The run took 224 min of wall time to the end of `make signoff`, and `make
views` then wrote the hand-off in 11 min without rebuilding anything
(`runs/release_r02_rebuild.rst`, which gives every step, figure and miss).
The release bars (`signoff run signoff/NAME.toml --release`) then read
SIGNOFF PASS at both levels, with 29 checks passed at the lane and 30 at
the top.

The project's own clock trunk layer check fails at the top, with 79 wires
off M6 and M7 on the top's 134 trunk nets, after three attempts
(`runs/trunk_r01_layers.rst`, `runs/trunk_r02_top_pass.rst`). It stays in `signoff/pending` with its
figure and cause. Flat timing, skew and insertion at every corner, the
padding and reserved M7 rules, the SLVT share, utilization, scan shift
through all 36 chains and the four-state reset run pass. Two faults of the
project's own scripts at commit `bfc213e` showed in the release run and are
corrected after it: the comparison of hold at the lane inputs stopped at
SS on an empty list, and CI's early top step asked for the lane's final
database. The record gives both, and the comparison's figures from the
corrected script. CI (`bash .ci/run`) passed all 6 steps in 15 min on a
fresh clone of commit `7c0ef0d`, with an empty HOME.

Closed in this release:

- Flat hold at FF. The top's flow now repairs the hold checks at the lanes'
  clock pins against 11 ps more uncertainty, the largest error of the
  lane's timing view against flat timing in top run 16
  (`runs/top_r16_lane_hold_view.rst`). Flat hold at FF went from -3.1 ps
  (top run 16) to +2.3 ps, which is the lane's own worst scan path. The
  top's hold buffers rose from 2,153 to 3,455, 1,740 of them on the paths
  into the lanes.
- Lane setup. Lane run 14 repeats lane run 13 exactly (+15.7 ps at SS).
- `macros`. The top is placed and routed on the lane views that it is
  signed off with.
- `make views` after `make signoff` rebuilds nothing. The lane views and
  the top's ECO are file targets, so the hand-off carries the databases
  that sign-off judged.

Open:

- Top clock trunk layers: 79 wires off M6 and M7. In run 16 the wires
  were pin escapes beside the M6 supply pairs north of the lane row and
  short jogs between M6 tracks. A pass that routes the trunks alone and holds them
  after the tree left 14 wires in a trial and 20 in top run 18 before its
  ECO, but no top with it was signed off, so it is kept as a patch beside
  `runs/trunk_r02_top_pass.rst` and is not part of the flow.
- Top hold buffers: the lane-pin margin is uniform and conservative, so
  3,455 hold buffers stand at the top. A margin per input class would need
  fewer.
- Mutants: the top's bench catches 28 of 30 mutants and 19 of 20 control
  mutants, and the lane's 30 of 30 and 19 of 20. The survivors are listed
  in `doc/verification.rst`.
- The top has 16,168 cells at synthesis against an estimate of 15,000.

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
review finding S2. Lane runs 12 and 13 and top run 16 are built on that RTL.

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
| `make views` | both levels and their hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDCs per mode and corner, reports and a manifest; the reports come from each level's sign-off folder, so it follows `make signoff` |
| `make signoff` | `scripts/signoff_all.sh`: both levels from committed files to GDS, `signoff run --record` at both levels (the lane's beside the top's build), the project's own checks, scan shift, the four-state run, the layout pictures and the hand-off views; each step's log and time and the wall time go to `build/signoff_all/` |
| `make hold-buffers`, `make top-lane-hold` | hold buffers of both final databases by endpoint class, and hold at each lane input through the lane's timing view against flat timing |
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
