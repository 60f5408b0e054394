.. ===========================================================================
.. top_r11_clock_balance.rst  Top run 11, clock balance against the lanes
.. ===========================================================================

===============================================
Top run 11: clock balance against the lanes
===============================================

1. Run
======

Run 10's placement (``base``, 3_place) was taken on from the clock tree in
the variant ``r11`` with three fixes to the clock steps, on the lane's views
rewritten at 11:25 (clock tree paths 210 and 293 ps at the slow corner):

- ``flow/top/post_cts.tcl`` removes the tree builder's three delay buffers
  at the root of the register tree before the balance.
- ``flow/top/clock_balance.tcl`` makes each lane a group of its own and
  puts its delay buffer next to the lane's clock pin, driving that pin
  alone (``insert_buffer -load_pins``).
- The balance buffers and their nets take different names
  (``clock_balance_buffer``, ``clock_balance_net``).

The lane's next ECO rewrote its abstract at 11:25, after run 10's floorplan
had read it, so this run's lane master is the 10:26 abstract while its
timing views are those of 11:25.

2. Results
==========

The balance now ends within 24 ps, and the lanes no longer overshoot:

.. code-block:: text

   [INFO FLW-0919] 3 delay buffers of the tree builder removed
   [INFO FLW-0928] lane latency 292.8 ps (clock tree paths 210.06091 292.80679)
   [INFO FLW-0925] round 0: 304 leaf groups from 386.8 to 631.5 ps
   [INFO FLW-0925] round 9: 304 leaf groups from 601.6 to 625.6 ps
   [INFO FLW-0926] 2111 balance buffers in 9 rounds

The latest group is now a lane (its clock pin at about 333 ps plus its
293 ps), so the lanes' latest registers still stand near 626 ps at the slow
corner, 26 ps past the specification's 600 ps. The macro tree to the lanes'
clock pins is the next thing to speed up. The following table compares the
two runs.

=========================  ===========  ===========
Figure                     Run 10       Run 11
=========================  ===========  ===========
Leaf groups, SS, after     627 to 658   602 to 626
balance (placement RC)     ps           ps
Balance buffers            1,575        2,111
Hold buffers after tree    4,374        2,407
Hold buffers at global     46           100
route
Setup WNS after tree       +10.7 ps     +6.8 ps
Setup WNS, routed          -17.5 ps     -27.2 ps
Hold WNS, routed           -10.0 ps     -16.9 ps
Setup TNS, routed          -39.5 ps     -213 ps
Router markers             0            0
SLVT share                 n/a          1.5%
=========================  ===========  ===========

The routed figures are the flow's own extraction. The setup misses are the
restart point (``g_lane[0].u_lane/window_done`` to ``u_restart/point[7]``)
and the commit unit's vstart store, and the hold misses are scan shift paths
between the spine and the counters.

3. Yield rules
==============

The project's checks on the routed database gave:

.. code-block:: text

   CHECK FAIL trunk_layers: 2202 trunk nets (296 leaf nets), 4980 um on M6,M7, 673 wires elsewhere, 0 unrouted
     clock_balance_net8679 M3 1.49 um at (292.03, 237.55)
   CHECK PASS padding: 5753 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9698 M7 shapes, 0 on reserved tracks
   CHECK PASS utilization: 6.7%, 3439 um2 of cells in 51192 um2 beside 76143 um2 of macros
   CHECK PASS slvt_share: 1.5% (383 of 25422 cells, at most 25.0%)

The trunk rule fails on the hops between chained balance buffers, as in
run 9. More balance buffers gave more such hops.

4. Sign-off
===========

``signoff run signoff/vrob.toml --out /var/cache/signoff-top -D
lane_variant=eco -D top_variant=r11`` ran every group but drc, coverage and
mutants (the last two passed on the same RTL in run 10's sign-off, with
93.3% and 90.0% of mutants caught). The netlist now reads, and equivalence,
RTL, crossings, gate simulation, placement, grid, routing, antennas, power
(88.7 mW, of which 73.0 mW in the lanes), LVS, corners, parasitics and
clocks passed. The following items fail.

==============  ===================================================================
Check           Figure
==============  ===================================================================
slack           setup -27.2 ps at SS (``g_lane[0].u_lane/window_done`` to
                ``u_restart/point[7]``), hold -18.7 ps at TT (scan shift from the
                spine into ``u_counters.retire_limit[2]``)
electrical      44 pins over 320 ps of slew at SS, worst 356 ps at
                ``u_dispatch_input/disp_ready``
ir              VSS 1.82 V at the strip's first row above the lanes (y = 177.66
                um), where all 584 points over 50 mV lie; VDD passes
macros          12 obstruction differences between the lane's abstract of 11:25
                and the one that the floorplan read at 10:26
structure       36 unread AXI4-Lite input bits and 2 constant response bits, now
                listed under ``[[allow]]`` with reasons (a rerun of the check
                passes)
levels          the lane's own run says FAIL
==============  ===================================================================

The VSS rail of the strip's first row is fed only at its ends, because the
top's straps stop at the lanes' grid halo. The grid needs straps or vias
that reach that rail, or the row must stay empty.

5. Flat timing and the port reference
=====================================

``scripts/flat_timing.tcl`` was run at each corner as ``make top-checks``
runs it, with ``FLAT_TOP=/var/cache/signoff-top`` and the lane's sign-off
folder. The following table gives its figures over
both levels. The mean is that of the top's own registers, which the port
budgets count from, and agrees with sign-off's ``clock_arrival`` figures
to 0.1 ps.

=======  ========  ========  ========  ==========  ================  ================  ===============
Corner   Setup     Hold      vclk      vclk        vclk mean, port   cfg_clk mean,     cfg_clk skew,
                             skew      insertion   registers         port registers    insertion
=======  ========  ========  ========  ==========  ================  ================  ===============
SS       -30.7 ps  -22.6 ps  93.4 ps   642.8 ps    610.5 ps,         608.4 ps,         21.6 ps,
                                                   549.5 to 634.8    593.0 to 614.5    614.5 ps
TT       +208.1    -18.7 ps  76.5 ps   479.3 ps    457.0 ps,         449.9 ps,         16.2 ps,
                                                   402.9 to 474.1    438.3 to 454.4    454.4 ps
FF       +279.9    -16.9 ps  78.7 ps   399.2 ps    368.8 ps,         355.2 ps,         13.2 ps,
                                                   320.7 to 399.2    346.0 to 359.1    359.1 ps
=======  ========  ========  ========  ==========  ================  ================  ===============

Skew is now within 100 ps at every corner. Insertion misses at SS by
42.8 ps, and the lanes' parasitics in this flat run are those of the
lane's own sign-off run.

6. ECO stage
============

The ECO stage (``flow/top/eco.tcl``) ran on the routed database with its
own extraction at both corners, in the variant ``r11_eco``:

.. code-block:: text

   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0046] Found 75 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 77 hold buffers.
   [INFO FLW-0950] ECO: 185 nets rerouted

The detailed router converged in four passes (482, 11, 7 and 0 markers).
Sign-off, run on the ECO variant with lock, placement, routing, corners,
parasitics, slack, clocks, electrical, sdc and constrained, passed setup
and hold in both modes at every corner and passed routing. Electrical
still fails: the slew repair's buffer ``wire12911`` drives 24.7 fF against
23.04 fF, and 7 pins at SS (worst 573 ps at
``g_lane[0].u_segment/disp_vl[11]``) and 4 at TT break the 320 ps limit.
The other groups, drc among them, were not run on the ECO variant. Flat
timing on it gave +10.8 ps of setup and +7.4 ps of hold at SS and -10.7 ps
of hold at FF, with skew and insertion as before (93.4 and 642.8 ps at SS).
It was not run at TT.
