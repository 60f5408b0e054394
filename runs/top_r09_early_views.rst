.. ===========================================================================
.. top_r09_early_views.rst  Top run 9, trial on the lane's early views
.. ===========================================================================

=========================================
Top run 9: trial on the lane's early views
=========================================

1. Run
======

The lane's early views, written from its placement with 112 entries and a
55.08 x 172.8 um outline, were the first views of the shorter lane. The top
was built on them as a trial, in the flow variant ``trial``, through global
routing and on into detailed routing. The spine segments and the commit,
dispatch input and restart units kept their modules in synthesis, and the
three units were fenced to the east column for the first time. This run's
RTL is that of the commit before the registered commit window.

The floorplan script derived the outline from the new abstract:

.. code-block:: text

   lane 55.080 x 172.800 um, 751 pins, 298 on the south edge
   die 532.656 x 242.190 um (2.199:1)
   channels 5.400, 4.536, 4.968, 5.400, 7.128, 5.400, 7.560 um
   north strip 63.45 um, east column 44.12 um

2. Synthesis
============

With ``SYNTH_KEEP_MODULES`` naming the eight segments
(``vrob_spine_segment$vrob.g_lane[0].u_segment`` and so on, as the
elaboration names them in the Yosys log) every segment keeps its own
broadcast registers: 320 ``disp_vl`` flops where flat synthesis left 40. The
commit, dispatch input and restart units keep their modules as well, so
that their cells carry ``u_commit/``, ``u_dispatch_input/`` and
``u_restart/`` in their names for the fence. The name-based steps were
checked: the scan swap still finds the four reset synchroniser flops under
``u_reset_control.``, the footprint finds the lanes by master, and the
yield rule, cell and flat timing scripts use no instance names. The
following table gives the cell counts at synthesis.

===========================  ===========  ===========
Figure                       Flat (base)  Kept
===========================  ===========  ===========
Cells, lanes aside           14,917       17,349
Buffers                      n/a          1,226
Cells, buffers aside         n/a          16,123
Flops                        n/a          3,191
``disp_vl`` flops            40           320
===========================  ===========  ===========

The flat figure is the README's, at 128 entries. After the registered
commit window (commit ``338d9d0``) the kept netlist has 16,164 cells with
the lanes aside, 1,085 of them buffers (15,079 without), and 3,221 flops.
The commit unit holds 9,018 of the cells.

3. Placement
============

The first detailed placement failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 28 instances:
   [INFO DPL-0035]  wire7855
   [INFO DPL-0035]  u_commit/wire7703
   [ERROR DPL-0036] Detailed placement failed.

Repair buffers on the nets between the east column and the north strip
stood over lane 7 (``wire7855`` at x = 442 um, mid-lane). The legaliser
searches 27 um around a cell, and with the column fenced the nearest rows
that such a buffer may take lie 45 to 78 um away. An inclusive region was
tried instead and failed on 681 cells, because the legaliser treats every
region as a fence. ``flow/top/lane_clear.tcl`` now moves each cell that
stands over the lane row to the nearest point of the port buffer strip,
the north strip or the column (a fence member only to the column), and
every cell inside the column joins the fence before each legalisation.
The placement then passed with a largest move of 2.6 um, and the placed
database passed the placement gate.

4. Clock tree
=============

The early view's clock pin carried the lane's whole clock net, because the
lane had no tree yet:

.. code-block:: text

   pin("vclk") { direction : input; clock : true; capacitance : 903.1948;
   [INFO CTS-0036]  inserted 180 delay buffers
   [INFO FLW-0920] cfg_clk arrival 76.1 ps, vclk 4467.5 ps

Its arcs were also written with an ideal clock inside the lane, while its
clock tree path (328 ps at the slow corner) made the balance count the lane
at 579 ps. Hold repair then met 2,067 misses of up to 236 ps on the commit
unit's reduced vectors. For this trial only, a scratch copy of the views
took the capacitance of a BUFx12 input (1.16 fF) and a clock tree path of
0, which matches its ideal arcs. The committed flow and views are
unchanged. On that copy the tree reached the registers at a mean of 422 ps
(slow corner), 14 buffers brought cfg_clk to 417 ps, and the balance lifted
295 leaf groups from 368 to 569 ps to within 539 to 569 ps with 1,483
buffers. The top's registers then spread over 29 ps at the slow corner and
66 ps at the fast one, and the lanes' clock pins came at 524 to 565 ps,
because this view gives the lane no latency of its own. The fence is now
released ahead of the tree
(``flow/top/pre_cts.tcl``): the stage legalises the tree's buffers before
any hook runs, and a buffer inside the column would find no row that it may
take.

5. Global route
===============

Global routing ended with no overflow (M7 at 0.49% of its tracks, 482,959
um of wire). With the stock repair of the stage off, the slack at global
route was -88.3 ps (``u_restart/point[0]``), hold -55.1 ps at lane 7's
writeback pins, and 22 nets broke the slew limit. The stock repair
legalises with no hook in between, so ``flow/top/post_global_route.tcl``
now runs the same repair with the lane overlap cleared first. It took
18 minutes, most of it hold repair on 1,454 endpoints at the lanes' input
pins.

The following table gives the figures at each stage. Slacks are at the
slow corner for setup and over both corners for hold. Those of the routed
columns use the flow's own extraction.

===================  ==========  ==========  ==========  ==========  ==========  ==========
Figure               Placement   Clock tree  Global      Global      Routed      ECO
                                             route,      route
                                             no repair
===================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS            -285.4 ps   +11.5 ps    -88.3 ps    +3.6 ps     -9.85 ps    +11.61 ps
Setup TNS            -78.0 ns    0           -1.96 ns    0           -32.8 ps    0
Hold WNS             +0.7 ps     +4.9 ps     -55.1 ps    +4.4 ps     -10.75 ps   +2.62 ps
Balance buffers      0           1,483       1,483       1,483       1,483       1,483
Hold buffers         0           6,117       6,117       9,331       9,331       10,963
Cells                26,132      29,657      n/a         32,907      n/a         n/a
SLVT share           n/a         1.2%        n/a         1.5%        n/a         n/a
Overflow             n/a         n/a         0           0           n/a         n/a
Router markers       n/a         n/a         n/a         n/a         0           0
===================  ==========  ==========  ==========  ==========  ==========  ==========

The setup figure at placement is with ideal clocks. Its worst paths were
the commit scan (``u_commit/head_tag[0]`` to ``entry_valid_q``, 1.45 ns)
and the dispatch count, whose counter stands in the strip, outside the
fence.

6. Detailed route and ECO
=========================

The trunk guides moved 597 guides of 1,583 clock trunk nets to M6 and M7,
and detailed routing converged in 20 minutes (9.7 GB at its peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9267.
   [INFO DRT-0199]   Number of violations = 1487.
   [INFO DRT-0199]   Number of violations = 929.
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report, with its own extraction at both corners, gave
-9.85 ps of setup (``u_commit/head_tag[6]`` and ``u_restart/point``),
-10.75 ps of hold at lane 5's writeback pins and -32.8 ps of TNS. The ECO
stage (``flow/top/eco.tcl``, ``make top-eco``) was tried on this database.
Its first version let the legaliser move unchanged cells and rerouted 7,027
nets, so unchanged cells are now locked around the legaliser. It then
resized 18 cells for setup, added 1,632 hold buffers, rerouted 3,318 nets
and converged in five passes of the detailed router (443, 36, 16, 2 and 0
markers). The final report of the ECO variant gave +11.61 ps of setup,
+2.62 ps of hold and no TNS.

The project's checks on the routed trial database gave:

.. code-block:: text

   CHECK FAIL trunk_layers: 1583 trunk nets (293 leaf nets), 5078 um on M6,M7, 388 wires elsewhere, 0 unrouted
     clock_balance9480 M2 1.24 um at (279.58, 237.47)
     clknet_0_vclk_regs M4 9.82 um at (288.18, 179.62)
   CHECK PASS padding: 5566 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9553 M7 shapes, 0 on reserved tracks

Most of the 388 wires are hops of 1.0 to 1.3 um on M2 and M3 between the
chained balance buffers, which lie side by side in one routing cell, so no
guide of theirs spans a cell for the guide script to move. The rest are
pieces that the router laid on M4 and M5 under an M6 guide. This stays
open.

7. Not judged
=============

The trial's hold repair and clock balance rest on views without the lane's
tree, so neither the 9,331 hold buffers nor the insertion delay says what
the final views will give. Nothing here was extracted or signed off, and
every figure is an estimate.
