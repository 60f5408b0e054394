.. ===========================================================================
.. lane_r09_gate_copies.rst  Lane runs 09 and 10, gate copies, held trunks
.. ===========================================================================

=======================================================
Lane runs 09 and 10: clock gate copies and held trunks
=======================================================

1. Runs
=======

Run 09 is the first lane build at 112 entries, rebuilt from the committed
flow into an empty build folder, up to the routed database. Run 10 is the
ECO stage on it, with the whole sign-off. Synthesis gave 26,349 cells. The
outline is 55.08 x 172.8 um, and the floorplan after the scan swap and the
tap cells fills 52.4% of the core (4,733 um2 of cells, taps and memories in
9,030 um2), inside the band of 51.5 to 53%, so the height was kept.

Placement was run twice. The first pass showed that all four ``scan_out``
and all four ``scan_in`` ports were left without a port buffer (section 4),
and the second pass, from global placement onwards, carries the fix. The
placement gate and the project's floorplan check passed on it::

    CHECK PASS 3_place: constraints, macros and supplies
    check_floorplan: PASS utilisation: 52.8% of the core, the specification's start is 52% (within 2 points)
    check_floorplan: 30 passed, 0 failed

2. Clock gates
==============

In runs 07 and 08 every clock gate but five drove its registers directly,
and the thirteen registers of an entry gate lay up to 37 um apart. An ICGx3
drove them with 179 ps of slew at the typical corner, against 60 ps. The
tree step lists only the clock root and the large gates in ``-clk_nets``,
so the other gates' nets got no tree.

Four tree structures were built on the first placement and timed with
placement parasitics at the slow corner, which reads above the typical
corner. The table gives the clock pins of the registers and memories, and
the registers' latency.

==============================  ==========  =========  ============  ==========
Structure                       Pins over   Worst      Latency       Tree cells
                                60 ps       slew       (slow)
==============================  ==========  =========  ============  ==========
Gates drive registers (run 08)  1,495       221 ps     244-348 ps    189
Tree below every gate           3           80 ps      267-328 ps    1,198
Stock tree, no net list         3           80 ps      288-330 ps    1,229
Gate copies, seven registers    3           67 ps      244-300 ps    249
==============================  ==========  =========  ============  ==========

A tree below every gate fixed the slew, but the tree builder put two buffer
levels under each gate, so each gate added two trunk nets (about 700 more)
and 60 ps of latency to the gated registers. ``-balance_levels`` changed
nothing. With ``CLOCK_GATE_SPLIT = 7``, ``flow/common/clock_gates.tcl`` now
copies every gate once for each group of at most seven registers within
12 um (half perimeter), places each copy at its group, and builds only the
root tree. Every register then sits one gate below one tree. The three pins
over 60 ps were the memory read clocks, which an ICGx5 drove with 67 ps, so
a memory's gate is now an ICGx8DC. The split of mixed clock nets after the
tree is left out for the lane, since a net with a register sink is a leaf.

Run 09 added 355 copies. After the tree the register clock pins saw at most
45 ps of slew and a latency of 244 to 318 ps at the slow corner
(placement parasitics), and repair left +21.5 ps of setup and +15.0 ps of
hold slack with 2,544 hold buffers, most of them on scan-in pins.

3. Clock trunk layers
=====================

In run 07, 107 of the 123 trunk nets had more than 1 um of wire on M2 to M4
after detailed routing. The global router kept them on M5 and M6, but the
detailed router treats guide layers as a preference and rips trunks up
with every other net. The router has no per-net layer range, and a
non-default rule sets widths, not layers.

``flow/common/clock_trunk_route.tcl`` therefore routes the trunks alone, at
the end of the tree step:

1. every other signal net is marked special, so that the routers skip it,
2. M2 to M4 are blocked by obstructions except a window of 0.3 um round
   each trunk pin, and the trunks are routed globally on M5 and M6 and then
   in detail,
3. the obstructions go, the other nets become ordinary again, and each
   trunk is held: its wires are copied into special wiring of the same net,
   its own wire is detached, and its cells are locked,
4. after detailed routing of the rest, ``post_detail_route.tcl`` gives each
   trunk its own wire back and removes the special wiring.

The pin windows were chosen from three trials of the trunk-only pass,
measured with ``check_yield_rules.py``.

=============================  ===================  =====================
Lower layers                   Wires off M5, M6     Router markers
=============================  ===================  =====================
Free                           70 on 40 nets        0
Blocked, pin box + 0.3 um      13 on 11 nets        0
Blocked, 0.6 um at pin centre  not measured         17 after 7 passes
=============================  ===================  =====================

Four traps met on the way are handled in the scripts:

* The detailed router reads the database once a session, at its first
  command, ``pin_access`` included, and ignores later special flags. The
  trunk pass first ran after the global route stage's ``pin_access`` and
  routed every net. It now runs in the tree step, where no router command
  has run.
* The access points stored by that pass crashed the next session's
  ``pin_access`` (signal 11 in ``dbITerm::setAccessPoint``). They are
  cleared.
* The stale global routes of the held nets crashed ``grt::have_routes`` in
  the detailed route step (signal 11 in ``mergeSegments``). They are
  cleared.
* The detailed router deletes the ordinary wire of a special net, which the
  first full run lost after reaching no marker. The wire is detached while
  the net is held.

A cell under held special wiring fails the placement check (DPL-0010), so
the antenna repair step, whose check failed on 687 cells, is skipped (the
kit has no antenna rules and no diode), and the ECO checks placement after
the release.

4. Scan ports
=============

Port buffering runs before global placement. It skips an output that a tie
cell drives and an input that drives nothing, and every scan port was one
of the two then, so in run 08 ``scan_out[2]`` reached sign-off without a
buffer. ``flow/common/scan_stitch.tcl`` now adds a BUFx2 at the pin of each
unbuffered scan input and output::

    Scan ports: 8 buffers added

5. Slew and load
================

Repair at placement and global route now aims 20% inside the slew and load
limits (``SLEW_MARGIN``, ``CAP_MARGIN``), and the ECO runs ``repair_design``
with the same margins on the extracted parasitics ahead of timing repair.

6. ECO stage in the build
=========================

``make lane`` now ends with ``make lane-eco``, whose target is the ECO
database (``eco/6_final.odb``), rebuilt when the routed database or an ECO
script changes. ``eco.tcl`` reads the flow's SPEF once for each corner,
holds the trunks as above, repairs slew and load and then timing, locks
every unchanged cell around legalisation, and reroutes the nets of new,
moved and resized cells. A detailed route that stops on DRT-1231 is run
again with ``ECO_REROUTE=all``, which reroutes every net but the trunks on
the kept global routes. ``eco_route.tcl`` then routes every net but the
trunks once more, in a fresh session, with the trunks as ordinary wires
(section 7 gives the reason), and the flow's final report and GDS steps
run on the result. The views (``LANE_VIEW_VARIANT``) and sign-off's
``[files]`` default to the ECO database, and CI's early views name the
base variant.

7. Results
==========

The detailed route of run 09 reached no router marker in five passes
(15,467, 4,165, 4,012, 231, 0), and the held trunks came back unchanged.
The flow's final report then gave -79.1 ps of setup at the slow corner, on
the entry gates' enables, and +8.2 ps of hold.

In run 10 the ECO's first attempt stopped on a pin that its untouched net
had reached before::

    [ERROR DRT-1231] Pin u_entries.g_entry\[30\].written_q\[0\]$_DFF_P_/SE does not have access point

and the second attempt rerouted every net but the trunks, to no marker in
eight passes. A first run of the ECO had no ``set_dont_use`` in its
session, so that ``repair_design`` buffered long enables with HB1xp67 delay
cells and setup fell to -176 ps. The committed script sets the list. The
repair resized 28 cells (20 of them to a faster Vt) and added 54 buffers
for slew and 71 for hold.

Sign-off on that database passed slack (+2.2 ps, +13.0 ps) and clocks, but
routing found 167 markers, all between a held trunk and a new wire, and the
deck found 32 at the same places::

    fail rules/Lef58EolKeepOut/M4: 60 in routing/violations.txt: _07416_ and clknet_4_14__leaf_vclk at 25.285 143.520 um, ...

The detailed router checks new wires against special wiring as it would
against a supply stripe, and skips the end-of-line, corner and some
spacing rules there. Routing the other nets again in a new session, with
the trunks as ordinary routed wires, reached no marker in six passes
(16,172, 2,874, 2,071, 155, 7, 0), and the router kept every trunk wire
as it was. That pass is now ``eco_route.tcl``. It moved setup to -1.0 ps in
the flow's final report. A swap of one inverter to SLVT on the extracted
database brought setup to +18.7 ps, but sign-off's trace of the GDS then
found two nets open at that inverter's neighbours, so the swap was dropped.

``signoff run signoff/vrob_lane.toml`` on the final database
(``/var/cache/signoff-lane``) passed 24 checks, among them routing (no
marker), electrical, slack, clocks, lvs, equiv, rtl, gatesim, power and
ir. Its clock lines read::

    PASS slew/func/TT: 30.802 ps (at most 60), u_entries.g_entry[53].completion_q[6]$_DFF_P_/CLK; 0 of 3704 pins over
    PASS port_skew/func/SS/vclk: 0.034761 ns (at most 0.0625), trim_mask[36]$_SDFF_PP0_/CLK at 0.2477, mean 0.2825; 0 of 685 port registers over

The table compares the ECO databases of run 08 (128 entries) and run 10,
both with sign-off's figures.

=============================  ====================  ====================
Figure                         Run 08                Run 10
=============================  ====================  ====================
Setup slack, SS                +10.3 ps              +4.6 ps
Hold slack, FF                 +10.9 ps              +7.5 ps
Clock pin slew, TT             179 ps                30.8 ps
Clock pins over 60 ps          1,437                 0
Clock skew                     122 ps (run 07)       59.9 ps
Port register spread, SS       within 62.5 ps        34.8 ps
Mean latency, SS               308 ps                282 ps
Pins over the slew limit, SS   45                    0
Load misses                    1                     0
Scan ports without a buffer    1                     0
Trunk nets off M5 and M6       107 of 123            11 of 213
Router markers                 0                     0
DRC markers beyond stock       0                     2
Power at the workload          8.88 mW               9.12 mW
Static IR drop                 0.31%                 0.25%
Utilisation                    57.5%                 57.6%
=============================  ====================  ====================

The project's own checks on the final database gave::

    CHECK FAIL trunk_layers: 213 trunk nets (739 leaf nets), 3720 um on M5,M6, 13 wires elsewhere, 0 unrouted
    CHECK PASS padding: 8747 pin-dense instances, 0 with a neighbour closer than one site
    CHECK PASS utilization: 53.2%, 4355 um2 of cells in 8188 um2 beside 843 um2 of macros
    CHECK PASS slvt_share: 0.2% (65 of 30138 cells, at most 25.0%)
    scan_shift: PASS lane

``check_floorplan.py`` passed all 30 items on the placed database, as in
section 1.

8. Open items
=============

The deck flags M6.W.3 twice on the ``vclk`` pin. Its M6 shape is 0.4 by
0.064 um, twice the layer's minimum width. The deck ran on 36 of the die's
108 windows in this run. An odd multiple (0.096 um) in
``flow/lane/pins.tcl`` needs a rebuild from the floorplan, which was not
done. 13 trunk wires stay off M5 and M6: seven escapes of 1.0 to 2.6 um on
M2 and M4 beside pins, and six M4 pieces of 0.1 to 0.2 um more than 1 um
from their own net's pins. The sign-off record row (``runs/signoff.csv``) was not
written.

The final route shows that the router keeps pre-routed trunks that it sees
as ordinary wires. Routing the rest of the lane around them in the route
step itself, without holding them as special wiring, would drop the hold
and release steps and one of the ECO's detailed routes. That was not tried.
The ECO reads the flow's own SPEF, not sign-off's, and the top level was
not built on these views.
