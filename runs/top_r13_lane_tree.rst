.. ===========================================================================
.. top_r13_lane_tree.rst  Top runs 13 and 14, lane tree and window balance
.. ===========================================================================

==========================================================
Top runs 13 and 14: the lanes' own tree and a skew window
==========================================================

1. Cause
========

In top runs 11 and 12 the lanes' registers set the flat insertion of
``vclk``: 642.8 ps and 610.7 ps at SS against 600 ps. A trace of run 11's
ECO database with sign-off's SS parasitics showed where the lane pins'
arrival of about 333 ps went. The tree builder reached the eight pins
through a BUFx12 root, a BUFx8, and two BUFx8 that each drove four lanes
over up to 130 um of wire, which brought the pins in at 191 to 222 ps. The
balance then added two to five BUFx4 ahead of each pin (133 to 182 ps),
because it lifted every leaf group, lanes included, to the latest group.
Before the balance the top's registers spread from 386.7 to 590.0 ps, and
the latest 16 groups were the dispatch and retire registers in the
south-east corner, reached through 230 um of repeated wire.

2. Fix
======

``flow/top/post_cts.tcl`` replaces the builder's lane branch with a binary
tree of 15 BUFx12 along the top of the lane row, so every pin sees four
equal buffer stages. ``flow/top/clock_balance.tcl`` no longer lifts groups
to the latest one. Each group of top registers is delayed into the window
that the lane's register span leaves within the skew limit, and groups too
late for it are driven by an express chain of seven BUFx12 from the port.
The ``cfg_clk`` root loop is gone, and its groups are balanced to within
15 ps of the ``vclk`` mean. The top's hold margin went from 5 to 10 ps.

Trials on run 10's placement with the lanes' earlier views, judged at global
route with flat timing on the global router's parasitics, gave 549.4 ps of
insertion and 78.4 ps of skew at SS. The same method read 643.7 ps for run
11 against 642.8 ps routed.

3. Run 13
=========

Run 13 built the top from synthesis on lane run 11's views with this fix,
through routing and the ECO stage. The lane pins came in at 272.6 to 273.7
ps at the tree stage, and the balance needed 22 buffers, against 1,668 in
run 12. Flat insertion passed, but the top's registers arrived up to 40 ps
earlier routed than the placement estimate, so flat skew and the port skew
failed.

=====================================  ============  ============
Figure (SS unless named)               Run 12        Run 13
=====================================  ============  ============
Flat vclk insertion                    610.7 ps      536.0 ps
Flat vclk skew                         86.4 ps       118.7 ps
Flat vclk skew, TT / FF                70.8 / 61.3   96.5 / 85.8
Flat hold, SS / FF                     -1.8 / -0.2   +20.3 / -0.7
Sign-off setup                         +5.8 ps       -12.6 ps
Sign-off port skew (limit 62.5 ps)     32.9 ps       65.7 ps
Balance buffers                        1,668         22 (+7, +15)
Hold buffers at the tree stage         1,852         1,386
Trunk wires off M6 and M7              395           195
=====================================  ============  ============

Sign-off on run 13 was stopped after its timing, electrical, clock, IR,
LVS, routing and netlist groups had reported, to free the machine for run
14. Its DRC and mutant checks did not run. The setup miss (three endpoints,
-23.2 ps in all) runs from ``u_commit/window_q[0][2]`` to
``u_commit/entry_eligible_q[17]``, and the earliest port register was
``u_commit/retire_tag[4]`` at 418.5 ps against a mean of 484.3 ps.

4. Run 14
=========

Run 14 repeats run 13 from its placement with two changes to the window.
Its low edge is raised by the 40 ps by which run 13's registers came
earlier routed, and it never starts more than 35 ps before the mean
arrival of ``vclk``. The balance put the groups between 494.8 and 551.4 ps
with 34 buffers. The flow's report read +5.6 ps of setup and +10.0 ps of
hold after the ECO stage.

Sign-off's slack passes at every corner, and the flat insertion passes
with 44.5 ps to spare. The express branch, seven BUFx12 in a chain across
the east column, reaches its registers much earlier once routed than its
placement estimate said. The retire tag registers hang on it (traced for
``u_commit/retire_tag[14]``), so the port skew and the flat skew fail.

=====================================  ============  ============  ============
Figure (SS unless named)               Run 12        Run 13        Run 14
=====================================  ============  ============  ============
Sign-off setup, SS / TT / FF           +5.8 / +212.2 -12.6 /       +5.6 / +218.1
                                       / +292.5      +186.7 /      / +279.2
                                                     +275.0
Sign-off hold, SS / TT / FF            +5.2 / +5.4   +25.6 / +15.0 +13.2 / +11.6
                                       / +5.1        / +10.0       / +9.6
Sign-off port skew (limit 62.5 ps)     32.9 ps       65.7 ps       72.2 ps
Flat vclk insertion                    610.7 ps      536.0 ps      555.5 ps
Flat vclk skew, SS / TT                86.4 / 70.8   118.7 / 96.5  114.1 / 82.4
Flat hold, SS / TT                     -1.8 / +0.6   +20.3 / +13.9 -5.9 / +3.6
Flat setup at SS (inside a lane)       -10.3 ps      -12.6 ps      -8.7 ps
Balance buffers                        1,668         22            34
Trunk wires off M6 and M7              395           195           248
SLVT share                             1.1%          1.5%          1.4%
=====================================  ============  ============  ============

Run 13's flat setup miss at SS is the commit unit's, the same as its
sign-off miss. The flat hold miss of run 14 runs from ``scan_in[34]`` into
``u_commit/entry_vstart_q[101][5]``. Sign-off's
other checks pass, among them DRC (0 markers beyond a stock block), LVS,
electrical, IR drop (0.53%) and the mutants (28 of 30 and 19 of 20 caught).
Run 14 has 22,554 placed cells with 3,073.7 um2 of cell area and draws
85.5 mW at the workload. Its verdict is FAIL on ``clocks`` and ``levels``,
because their pending rows were written while it ran. Run again alone with
them (``signoff run signoff/vrob.toml --only clocks,levels``), both read
OPEN. Its picture is ``top_layout.png``.

5. Next
=======

The express branch needs its own correction, or it must be timed with the
global router's parasitics before the balance places its groups. The
port registers should be held to the port skew limit apart from the
window. Both are changes to ``flow/top/clock_balance.tcl`` and need a rerun
from the tree stage.
