# Grison-VROB

Grison-VROB (`vrob`) is the element-status and precise-fault block of the
vector unit of an out-of-order application core, built on ASAP7 for an
800 MHz vector clock. Eight hardened lane partitions (`vrob_lane`, three
128x64 status memories each) record which elements of every uop in flight
have completed and where each uop first faulted. The top level fans out the
4-wide dispatch bus, reduces the lanes' status, retires up to four uops per
cycle in order, and turns the lowest faulting element of the oldest uop into
a restart point and eight trim masks. Configuration and fault status sit
behind AXI4-Lite.

![Top level after routing, run 05, on a scratch lane abstract](runs/top_r05_layout.png)

*Top level after detailed routing in run 05: eight lane footprints in a row
on the south edge, the spine strip to the north and the commit column to the
east. The lanes in this run are a scratch abstract of the lane outline, not
the lane's own views.*

## Status

The design is **not signed off**. The RTL, the testbench, the reference and
protocol models and both flows exist at full size; the sign-off command has
judged the function checks and the early constraint checks, but only the lane has
a routed database so far. Every open item is listed in `signoff/pending`.

Closed at this commit:

- All twelve testbench runs pass under `signoff run signoff/vrob.toml --only
  lock,design,bench`, with coverage of 100% of lines and branches and 26 of 30
  and 15 of 20 mutants caught (both bars met).
- `make model` passes both Murphi models (4.4 and 3.7 million states). Its two
  findings are fixed in the RTL and the interface specification.
- The four-state reset simulation passes on the RTL, and the lane's scan
  chains shift correctly on its placed netlist.
- The lane's placement gate and `signoff run --early` pass (run 06), and the
  top's early run passes on its synthesized netlist.

Open at this commit:

- The lane routed with no router violation in run 07 and passed routing,
  placement, grid, macros, LVS, parasitics and corners in a partial sign-off
  run. It misses setup by 82.4 ps at SS and hold by 1.1 ps at FF, 66 pins
  break the slew limit, and clock pin slew is 179 ps against 60 ps because
  the per-entry clock gates drive their registers directly. The scripted ECO
  stage repairs the slack in its session, but its reroute had not finished.
  The lane's sign-off has not been run whole.
- The top level was routed only on a scratch lane abstract (run 05, three
  router markers at lane clock pins). It has not been built on the lane's
  own views, so its timing, power, IR drop, DRC and LVS are not judged.
- Flat synthesis of the top merges the eight spine segments' identical
  broadcast registers into one set (40 `disp_vl` flops where the design has
  320). The segments need their hierarchy kept in synthesis.
- The lane's functional constraints, which sign-off also reads, give
  `scan_en` a multicycle path of 8 for the flow's sake, with a written reason
  but with neither a proof nor a testbench assertion. The top already keeps
  that exception in a flow-only file and holds `scan_en` low by case
  analysis in sign-off's functional mode; the lane needs the same split.
- `UOP_ENTRIES` stays at 128. The lane synthesizes to 29,235 cells against an
  estimate of 24,000, so 96 entries would come nearer; that choice is open.
- Nine mutants survive (listed in `doc/verification.rst`) and still need
  better tests. A fourth random seed fails the retire bound because the
  testbench's driver repeats one cycle's transfers; that run is not in the
  list and the defect is open.
- CI took 36 minutes in a trial on this machine against an aim of 20: the
  function checks (28 minutes, most of it mutants) run beside the lane flow
  through placement (28 minutes).

## Targets and results

The table compares the specification's targets with the latest figures.
Figures marked *est.* rest on placement or global-route parasitics, on the
typical-only memory model or on a scratch view, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `vclk` setup at SS with 5% OCV | 1.25 ns, slack >= 0 | lane +11.2 ps after global-route repair (*est.*); top not timed on the lane's views | lane run 06 |
| Hold at FF and SS | slack >= 0 | lane +14.8 ps after the tree (*est.*) | lane run 06 |
| `cfg_clk` | 2.5 ns, synchronous | constrained; mean arrival 361 ps against `vclk`'s 364 ps (*est.*) | top run 04 |
| Skew, insertion | 100 ps; 600 ps `vclk`, 710 ps `cfg_clk` | not measured flat; lane registers up to 368 ps (*est.*) | lane run 03 |
| SLVT share | at most 25% of cells | not measured on a final netlist | |
| Outline | 2.2:1 rectangle | 532.656 x 242.190 um, 2.199:1 | top run 05 |
| Partition utilization | 52% at start | 52.5% with taps, 55.08 x 190.08 um lane | lane run 06 |
| Channels between lanes | at most 10 um | 4.5 to 7.6 um | top run 05 |
| Static IR drop | 3% (2.2% top, 0.8% lane) | not run | |
| Retire rate | 4 uops per cycle | 4.00 | bench `workload` |
| Retire latency | at most 8 cycles | 6 | bench |
| Restart latency | at most 13 cycles | 12 | bench |
| Cells | about 24,000 a lane, 15,000 top | 29,235 lane, 14,917 top (synthesis) | lane run 06, top base |
| Padding rule | one site each side | all 9,106 pin-dense cells padded after global route | lane run 06 |
| Clock trunks | M5-M6 lane, M6-M7 top | 130 lane trunk nets limited to M5-M6 for the router; not measured on a routed lane | lane run 03 |
| Reserved M7 tracks | no block shape | obstructions placed; not yet measured on a final top | top run 05 |

The bench figures come from commit `ab18ebe`, the lane figures from run 06
(RTL of commit `c6fe759`) and the top figures from runs 04 and 05 on a
scratch lane abstract.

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
| `make signoff` | every level from a clean checkout, then `signoff run` at both levels and the project's own checks |
| `make model` | the Murphi models of the message protocol and the pipeline |

`build/` holds every result and is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top level (`rtl/top`) and the memory, clock-gate and synchroniser wrappers (`rtl/lib`) |
| `tb/`, `tests/` | the top-level testbench, the memory model and the cases that the reference model generates |
| `model/` | the Python reference model and the Murphi models |
| `flow/` | ORFS configurations, constraints by mode and the Tcl and Python scripts of every stage, for both levels |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks (yield rules, flat timing, cell mix, scan shift, four-state reset, floorplan) |
| `doc/` | the design specification, the interface specification, integration notes, the review table, model checking and verification |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
