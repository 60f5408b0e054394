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

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

TARGET_TABLE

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
