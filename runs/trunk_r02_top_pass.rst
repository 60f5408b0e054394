.. ===========================================================================
.. trunk_r02_top_pass.rst  Top clock trunks routed alone and held
.. ===========================================================================

==========================================
Clock trunk layers at the top: trunk pass
==========================================

1. Miss
=======

Top run 16 left 54 wires off M6 and M7 on its clock trunk nets, after the
guides had been moved off the reserved M7 bands and the M6 supply pair
(``trunk_r01_layers.rst``):

.. code-block:: text

   CHECK FAIL trunk_layers: 133 trunk nets (300 leaf nets), 6089 um on M6,M7, 54 wires elsewhere, 0 unrouted

Run 16's base and ECO databases hold the same 54 wires, so all of them
come from the main detailed route. They fall into three classes.

=====================================================  =====  ==============================================
Class                                                  Wires  Examples
=====================================================  =====  ==============================================
Pin escapes of 1.17 to 2.99 um on M2 and M3, up to     30     ``clknet_5_0_0`` (M2 2.83 um), ``clknet_5_10_0``
an M4 or M5 stub, at y = 179 to 200 um beside the             (M3 2.99 um), ``east_branch_net_7`` (M4 2.37
M6 supply pairs north of the lane row                         and 2.86 um)
Jogs of 0.03 to 0.6 um on M4 and M5 between M6         17     ``clknet_0_vclk_regs`` (two of 0.15 um),
tracks, 1.2 to 15 um from any pin of the net                  ``lane_clock_pair_0_net`` (five)
Vertical runs of 1.2 to 4 um on M5 where M7 is taken   7      ``clknet_5_21_0`` (M5 3.99 um),
by a strap or a reserved band                                 ``clknet_3_7_0`` (M5 3.93 um)
=====================================================  =====  ==============================================

The guides are only a preference for the detailed router. With M2 to M5
open, it leaves M6 and M7 wherever the tracks near a pin or along the path
are taken by other nets, the supply pairs, the M7 straps or the bands.

2. Fix
======

The lane's remedy is applied at the top. A step after the tree
(``flow/top/trunk_route.tcl``, ``make top-trunks``) routes the trunks
alone with M2 to M5 blocked except a window round each pin, with the
lanes' clock pins ending a trunk, and holds them as special wiring until
detailed routing is done (``flow/common/post_detail_route.tcl``). The
escape rounds of the lane (``flow/common/trunk_escapes.tcl``) follow. Trunks
that keep router markers in the pass lose their wires and go to the main
route on the guides of ``trunk_guides.tcl``.

The windows are 1 um square at the top (``CLOCK_TRUNK_WINDOW``), which
the escape rule still allows. Inside the lane's windows (the pin and
0.3 um, at most 0.9 um), the trunks alone kept 26 to 27 markers through 30
passes, mostly M5 wires at a window's edge below an M6 supply pair, and
the router grew to 12.8 GB. With 1 um windows the markers fell from 233 to
10 in four passes and stayed there, so the pass stops after ten
(``CLOCK_TRUNK_ITERATIONS``). The antenna repair is skipped at the top
(``SKIP_ANTENNA_REPAIR``), because its placement check fails on every cell
under the held trunks (DPL-0010), and the placement check after the
global-route repair moves to the ECO, where the trunks are ordinary wires
again. Sign-off's antenna check reads not applicable at both levels, since
the kit has no antenna rules.

3. Trial on top run 16's tree database
======================================

The step ran on a copy of run 16's tree database at 4 threads, followed by
global route, detailed route, the final report and the ECO. Ten markers on
nine trunks were left to the main route:

.. code-block:: text

   [INFO FLW-0949] 9 clock trunks with markers left to the detailed route: clknet_0_cfg_clk east_branch_net_7 clknet_5_0_0 ...
   [INFO FLW-0942] 123 clock trunk nets held
   [INFO FLW-0947] 0 clock trunk nets with long pin escapes left
   CHECK FAIL trunk_layers: 132 trunk nets (300 leaf nets), 5810 um on M6,M7, 14 wires elsewhere, 0 unrouted
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9987 M7 shapes, 0 on reserved tracks

The table compares the trial with run 16.

==================================  ==================  ==================
Figure                              Run 16              Trial
==================================  ==================  ==================
Wires off M6 and M7                 54 on 20 nets       14 on 6 nets
Trunk nets, wire on M6 and M7       133, 6,089 um       132, 5,810 um
Reserved M7 tracks                  pass, 9,949 shapes  pass, 9,987 shapes
Router markers, route and ECO       0 and 0             0 and 0
Setup and hold after the ECO        +10.0, +0.1 ps      +11.6, +9.7 ps
(flow's final report)
==================================  ==================  ==================

All 14 wires lie on six of the nine trunks that the pass left to the main
route (``east_branch_net_7`` keeps run 16's four). The 123 held trunks
have none. The trial's DRC against the held trunks was judged only by the
router, whose ECO pass cleared 1,218 markers. Sign-off was not run on it.
The trial's ECO rerouted only the nets it touched, and its first attempt
succeeded.

4. Top run 18
=============

The change was then built into a whole top on lane run 14 (``make top``
at 8 threads, 4,879 s), beside the release rebuild. The trunk step left 11
trunks with markers to the main route and held 123, and one escape round
cleared the one long escape left:

.. code-block:: text

   [INFO FLW-0949] 11 clock trunks with markers left to the detailed route: east_branch_net_7 split_trunk_net_0 ...
   [INFO FLW-0942] 123 clock trunk nets held, 0 shapes of odd width
   [INFO FLW-0947] 0 clock trunk nets with long pin escapes left
   [INFO FLW-0944] 123 clock trunk nets released

The base database after detailed routing had 20 wires off M6 and M7, where
top run 17 of the release rebuild, with the same lane and the old flow, has
79:

.. code-block:: text

   CHECK FAIL trunk_layers: 134 trunk nets (300 leaf nets), 5699 um on M6,M7, 20 wires elsewhere, 0 unrouted

The ECO's first detailed route stopped, and its second attempt, which
destroys every net's wires and keeps the global routes, left the 123
trunks unrouted, because they had lost their guides when they were held:

.. code-block:: text

   [INFO FLW-0950] ECO: 28526 nets rerouted (all)
   CHECK FAIL trunk_layers: 134 trunk nets (300 leaf nets), 730 um on M6,M7, 19 wires elsewhere, 123 unrouted

The ECO was changed to keep the wires of routed trunks in that attempt. Its
rerun was stopped before its end, together with a second copy of the stage
that a check on the same build folder had started, so that the release's
own runs kept the machine. Top run 18 therefore has no final database and
no sign-off.

5. Result
=========

Three attempts have not brought the top to 0 wires: 248 (run 14), 54 and
79 (runs 16 and 17), and 14 and 20 with the trunk pass (trial and run 18
before its ECO). The wires that the trunk pass leaves are all on the
trunks that it hands to the main route, whose pins lie beside the M6
supply pairs. The pass was kept out of the flow at first, because no run with it was
signed off. It is part of the flow since commit ``f7a43b0``, together with
the fix of ``trunk_r03_pin_clearance.rst``, which clears the trunk pins of
the supply pairs before the pass.

6. Top run 18 completed
=======================

The ECO of top run 18 was later completed on its build folder (its second
attempt, which keeps the routed trunks, reached 0 markers) and the final
report and GDS written. The rule check on its ECO database reads the same
20 wires as its base database. Sign-off ran on it at 4 jobs, from a
checkout without the locked limits beside it, and every check but
``record`` passed, ``drc`` included (5,816 s), so the held trunks meet the
deck. ``record`` failed because the figures committed in
``runs/signoff.csv`` at that checkout were not this run's (power 86.917 mW
against 11.944 mW recorded). Setup slack at SS was +0.078 ps and hold
+7.0 ps:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 296 s
   PASS  drc          3 of 3 items passed, 5816 s
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 86.917, recorded as 11.944 (within 0.239)
   SIGNOFF FAIL vrob (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
