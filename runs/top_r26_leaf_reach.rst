.. ===========================================================================
.. top_r26_leaf_reach.rst  Far leaf sinks and the ECO's setup margin
.. ===========================================================================

==================================================
Top runs 26 and 27: far leaf sinks, ECO setup
==================================================

1. Cause
========

Sign-off of top run 25 failed ``clocks`` on two clock pins over the 60 ps
slew limit at TT (84.3 ps, ``release_r04_rebuild.rst``). The tree step had
hung two spine registers far from their leaf buffers. A scan of every
``vclk`` leaf net of run 25's final database, by the distance from the leaf
buffer to each register:

.. code-block:: text

   92.2 clknet_leaf_30_vclk_regs g_lane[2].u_segment/disp_vl[26]
   87.7 clknet_leaf_25_vclk_regs g_lane[0].u_segment/disp_vstart[17]
   49.6 clknet_leaf_77_vclk_regs g_lane[4].u_segment/restart_point[6]
   33.4 clknet_leaf_57_vclk_regs g_lane[5].u_segment/head_vstart[3]
   leaf sinks 3153, over 40 um 3, over 30 um 7

In top run 23 no register was more than 30 um from its leaf buffer.

2. Fix
======

The top's ECO (``flow/top/eco.tcl``, commit ``d84c7e3``) now moves every
register more than 40 um from its leaf buffer to the nearest leaf buffer
of the ``vclk`` register tree, before it measures the clock groups, and
reroutes both leaf nets. On run 25's routed base it moved three registers:

.. code-block:: text

   [INFO FLW-0957] g_lane[0].u_segment/disp_vstart[17]$_DFF_P_: from clknet_leaf_25_vclk_regs (87.7 um) to clknet_leaf_22_vclk_regs (3.6 um)
   [INFO FLW-0957] g_lane[2].u_segment/disp_vl[26]$_DFF_P_: from clknet_leaf_30_vclk_regs (92.2 um) to clknet_leaf_26_vclk_regs (3.6 um)
   [INFO FLW-0957] g_lane[4].u_segment/restart_point[6]$_DFF_P_: from clknet_leaf_77_vclk_regs (49.6 um) to clknet_leaf_31_vclk_regs (6.3 um)

Top run 26 is run 25's routed base through this ECO at 4 flow threads,
with the setup pass at 25 ps as in commit ``727d9b5``. Sign-off of its
final database with ``--only clocks,slack,electrical`` passed all three.
The worst clock slew at TT fell to 26.9 ps, and the delay cells stayed at
1,429. Setup at SS, however, came out at +5.0 ps, below the +10 ps target,
on paths from ``u_commit/window_q[0][2]`` to ``entry_eligible_q``. The
ECO's setup pass had ended at +25 ps on the base's parasitics, so the
reroute took 20 ps from these paths (11 ps in run 25).

The lane's ECO met the same loss in lane run 12 and repairs to 40 ps of
setup for it. Top run 27 is run 25's base through the ECO with the setup
pass at 40 ps, at 8 flow threads.

Its setup pass ended at +40.08 ps with 129 cells resized, and the final
database read +6.0 ps at SS in sign-off (``--only slack``), on the same
path as run 26:

.. code-block:: text

   run 25: u_commit/window_q[0][2] -> u_commit/entry_eligible_q[67]  data arrival 1.6914 ns, slack +14.0 ps
   run 27: u_commit/window_q[0][2] -> u_commit/entry_eligible_q[67]  data arrival 1.6993 ns, slack +6.0 ps

The capture clock is the same in both runs (1.7344 ns at the register), so
the ECO's resizes and reroute lengthened the data path by 7.9 ps, although
the setup pass had left it 40 ps clear on the base's parasitics. A wider
margin does not help, so the committed flow keeps the 25 ps setup pass.

3. Result and open items
========================

The far leaf fix is in the flow, and it clears the clock slew failure.
Both trials miss the project's +10 ps setup target at SS (+5.0 and
+6.0 ps), while sign-off's own bar of 0 ps passes. The ECO's setup pass
works on the parasitics from before its reroute, and the reroute of the
nets that it touches moves ``u_commit/window_q[0][2]``'s paths by up to
34 ps. Extracting again after the reroute and repairing a second time, or
keeping the nets of these paths out of the reroute, are the next steps.
Neither trial was signed off in full, and the flat checks, scan shift and
yield rules were not run on them.
