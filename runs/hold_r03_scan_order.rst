.. ===========================================================================
.. hold_r03_scan_order.rst  Second and third hold attempts
.. ===========================================================================

==========================================================
Hold attempts 2 and 3: scan order, ECO setup pass, margin
==========================================================

1. Changes of attempt 2
=======================

Attempt 2 (commit ``727d9b5``) keeps attempt 1's delay cells and east
branch (``hold_r02_delay_cells.rst``) and makes two changes:

* ``flow/common/scan_order.tcl``, sourced by the lane's tree step
  (``flow/common/post_cts.tcl``) before its repair, reorders each scan
  chain once the tree gives the clock arrivals. It cuts each chain into
  runs of registers on one leaf clock net and orders the runs latest clock
  first within groups of four consecutive runs, entering each run at its
  nearer end. A shift path from a later branch into an earlier one needs no
  delay, so the reorder turns most changes of branch that way. The chains
  keep their registers, lengths and ports. At lane run 19's tree step the
  script reported:

  .. code-block:: text

     [INFO FLW-0977] Scan order: 4 chains, 971 runs, rising branch changes 477 before and 223 after

* ``flow/top/eco.tcl`` repairs setup to a margin of 25 ps before its hold
  pass, which keeps the flow's 10 ps. Top run 22's ECO had repaired setup
  to +10.2 ps on the base's extracted parasitics, and sign-off read
  +8.9 ps at SS after the ECO's reroute, below the project's target of
  +10 ps.

The reorder was not tried at the top, whose tree step is a script of its
own (``flow/top/post_cts.tcl``). The lane holds no synchroniser, so a
reordered lane chain cannot end on one.

1.1 Correction to attempt 1's record
------------------------------------

Attempt 1's record read the top's setup loss as the east foot branch
clocking the east column's registers earlier. A reading of the three worst
paths of top run 22 at SS does not bear that out. The worst
(``u_commit/window_q[0][2]`` to ``u_commit/broadcast_vstart[8]``) launches
and captures under one branch (``clkbuf_5_24_0_vclk_regs`` through
``clock_balance_buffer_10`` and ``_11``), so no clock term of the east
branch enters its slack. The other two launch from dispatch input
registers (``slot_valid[3]``, ``slot_tag[21]``) and capture on branches
with two and one balance buffers. The common cause is the ECO, whose setup
repair stopped at its 10 ps margin (+10.19 ps at its last iteration) and
whose reroute then took 1.3 ps.

2. Lane run 18 and lane run 19
==============================

Lane run 18 is attempt 2's lane flow from lane run 16's placement, with the
tree step and global route at 8 flow threads and the ECO stage at 4. Lane
run 19 is the lane of the rebuild of commit ``727d9b5`` from
synthesis at 8 threads (``release_r04_rebuild.rst``). Its tree step
reported the same reorder and repair as run 18's, and its final GDS has run
18's checksum (``53d1e59a...``), so the ECO stage gave the same result at
both thread counts.

==========================  ========  ========  ========  ========
Class                       Run 17    Run 18    Run 17    Run 18
                            tree      tree      final     final
==========================  ========  ========  ========  ========
Scan shift                  494       460       519       480
Memory inputs               35        33        56        56
Writeback ports             296       296       296       296
Other input ports (spine)   131       131       132       131
Register to register        21        21        33        39
Total                       977       941       1,036     1,002
==========================  ========  ========  ========  ========

Global route added 25 cells (966) and the ECO 36. The scan class falls by
39 cells, less than the halving of rising branch changes suggests: most
scan endpoints are repaired for the 15 ps margin alone (bare slack near
+14 ps at the median, ``hold_r01_causes.rst``), which no order changes.
The flow's final report of run 18 reads +24.4 ps of setup at SS and
+3.2 ps of hold.

3. Top run 23: attempt 2's ECO on top run 22
============================================

Top run 23 is top run 22's routed base database (lane run 17's views)
taken through attempt 2's ECO stage alone at 4 flow threads. The setup
pass ended at +25.17 ps with 120 cells resized (112 of them to a faster
threshold voltage), and the hold pass inserted 865 delay cells as in run
22. ``signoff run signoff/vrob.toml --only slack`` on its final database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 204 s
   figures: period_ns=1.25 setup_slack_ns=0.017758 hold_slack_ns=0.009837

Setup at SS rises from +8.9 to +17.8 ps, hold is unchanged (+9.8 ps), and
the delay cells stay at 1,872 by ``scripts/hold_buffers.py`` (clock 32,
scan 655, lane 821, spine 233, other 131).

4. Attempt 3 trial: the top ECO's hold margin
=============================================

The largest class left at the top is the lane inputs (821 cells), all
inserted by the ECO's hold pass, one cell an input. Each is repaired
against 19 ps of hold uncertainty at the lanes' clock pins (the
specification's 8 ps and 11 ps for the lane view's error, which reached
10.2 ps at the writeback inputs in release 1.1) plus the flow's 10 ps
repair margin. Release 1.1's worst flat hold at a lane input was
+19.9 ps, the two margins less the view's error. The view error is covered
by the 11 ps; the 10 ps repair margin covers the difference between the
ECO's estimate and sign-off, which was 0.3 ps at FF in top run 23
(+9.55 ps in the flow's final report, +9.84 ps in sign-off).

Top run 24 is top run 22's base taken through the ECO stage with the hold
pass's margin at 4 ps instead of 10 (a change made in a scratch copy of the
flow only, not committed). Its figures:

==========================  ========  ========
Figure                      Run 23    Run 24
==========================  ========  ========
ECO hold pass cells         865       490
Lane inputs                 821       473
Scan shift                  655       632
Top delay cells             1,872     1,497
Setup at SS (sign-off)      +17.8 ps  +21.2 ps
Hold (sign-off, worst)      +9.8 ps   +4.7 ps
==========================  ========  ========

``make top-lane-hold`` on run 24, with lane run 17's sign-off folder
beside it, compares hold at every lane input through the lane's view and
flat. At SS no lane input is under its 40 ps bound; at FF:

.. code-block:: text

   FF spine       464 inputs, view error +3.4 to +9.5 ps, mean +8.1 ps
   FF writeback   587 inputs, view error +7.3 to +10.5 ps, mean +9.6 ps
   FF scan          1 inputs, view error +0.4 to +0.4 ps, mean +0.4 ps
   FF flat +7.28 ps, view +15.96 ps  g_lane[5].u_lane/disp_vl[8]

The view's error stays within the 11 ps at the lanes' clock pins, and the
worst flat hold at a lane input falls from about +20 ps to +7.3 ps. The
flat checks of the whole top (``make top-flat``) and the other sign-off
checks were not run on run 24.

Run 24 gives up about 5 ps of the top's hold margin for 375 fewer cells.
It is not in the flow: attempt 2 meets the block's target without it
(section 5), and the recovery is to lose no margin.

5. Block
========

The rebuild of commit ``727d9b5`` (``release_r04_rebuild.rst``)
built lane run 19, equal to run 18, and top run 25 on lane run 19's views
from synthesis. ``make hold-buffers`` counts the following.

==========================  ============  ============  ============  ============
Class                       Lane run 15   Lane run 19   Top run 20    Top run 25
==========================  ============  ============  ============  ============
Clock delay buffers         0             0             48            44
Scan shift                  583           480           848           641
Memory inputs               90            56            0             0
Lane inputs                 0             0             1,689         398
Writeback ports             780           296           0             0
Other input ports (spine)   454           131           727           230
Register to register        148           39            241           116
Total                       2,055         1,002         3,553         1,429
==========================  ============  ============  ============  ============

Over the block, 8 x 1,002 + 1,429 = 9,445 delay cells, against 19,993 in
release 1.1 by the same count, so the project's target of 10,000 is met.

Top run 25's lane class (398) is less than half of top runs 22 and 23's
(821), although its ECO margins are those of run 23. Its ECO found 438
hold misses where run 22's found 875, and the worst hold before repair was
+0.33 ps against -6.07 ps. The ECO's clock round reads the lanes' clock
pins about 10 ps earlier than in run 22, while the lane's own view gives
the same clock tree path within 1 ps (168.3 ps late at FF, 169.2 ps on lane
run 17):

.. code-block:: text

   run 22: clock round 0: lanes 475.3 to 542.9 ps, top 468.4 to 546.0 ps, mean 514.3 ps, port registers 496.3 to 536.9 ps, flat skew 77.6 ps
   run 25: clock round 0: lanes 464.7 to 531.5 ps, top 470.1 to 545.6 ps, mean 511.9 ps, port registers 489.6 to 539.2 ps, flat skew 80.9 ps

A lane clocked earlier captures data from the top's registers with less
hold requirement. The top was synthesised again on the new views, so its
placement and tree differ from run 22's, and this difference is a
run-to-run variation of the top's tree, not a designed change. With run
22's 821 lane-input cells the block would hold about 9,870, still within
the target.
