.. ===========================================================================
.. top_r16_lane_hold_view.rst  Hold at the lane inputs, view against flat
.. ===========================================================================

==============================================
Top run 16: hold at the lane inputs
==============================================

1. Miss
=======

Flat timing of top run 16 over lane run 13 missed hold by 3.1 ps at FF,
while the top's sign-off, which times each lane through its timing view,
read +2.7 ps on the same path:

.. code-block:: text

   CHECK FAIL flat_hold/FF: worst slack -3.1 ps
   g_lane[5].u_segment/disp_vstart[8]$_DFF_P_/QN -> g_lane[5].u_lane ... u_dispatch.vstart_q[8]

The path enters the lane at ``disp_vstart[8]``. Lane run 13 alone reads
+16.4 ps there against its port budget, so the lane is not short of its
budget. The top delivers the data earlier than the budget, which is allowed
where the lane's own hold check still holds, and the top's flow repairs
against that check as the view gives it.

2. Cause
========

``scripts/lane_input_hold.tcl`` times every lane input in three ways with
the same libraries and sign-off's effective constraints: the lane alone
against its budget, the top with the lane's timing view, and flat with
both netlists and their parasitics. It takes every hold path under 40 ps
in one search and charges each to the lane input that it enters by.
``scripts/lane_hold_error.py`` compares the view with flat timing at each
of the 8 x 442 inputs (``make top-lane-hold``). On top run 16's sign-off
folders it gave:

.. code-block:: text

   FF spine       755 inputs, view error -11.6 to +7.9 ps, mean +5.4 ps
   FF writeback  1840 inputs, view error +6.4 to +10.3 ps, mean +9.2 ps
   FF scan         24 inputs, view error -4.6 to +1.5 ps, mean -0.4 ps
   FF flat -3.07 ps, view +2.71 ps  g_lane[5].u_lane/disp_vstart[8]
   TT writeback   482 inputs, view error +8.0 to +13.2 ps, mean +11.9 ps
   TT flat +19.87 ps, view +26.97 ps  g_lane[5].u_lane/disp_vstart[8]

A positive error is a view that reads hold better than flat timing. The
view is optimistic by 6 to 10 ps at nearly every writeback and spine input
at FF. The top's flow repaired hold to its 10 ps margin on its own
parasitics, sign-off read 2.7 ps on the extracted ones, and the view's
error of 5.8 ps at ``disp_vstart[8]`` took the rest. At SS a single lane
input has less than 40 ps of hold.

3. Fix
======

The top's flow constraints (``constraints/vrob/func_flow.sdc``) give the
lanes' eight ``vclk`` pins a hold uncertainty of 19 ps, 11 ps above the
clocks' own 8 ps, so that the tree, global-route and ECO repairs cover the
view's largest error at FF. The uncertainty on a pin replaces the clock's
at the checks clocked through it: read on run 16 with the line added, the
view's slack at ``g_lane[5]/disp_vstart[8]`` fell from +2.71 to -8.29 ps.
Sign-off and the hand-off constraints keep ``func.sdc``. The lane's own
constraints were not changed, since the lane meets its budget.

4. Not run
==========

The fix was not tried on a separate top run. Its result is that of the
clean rebuild (``release_r02_rebuild.rst``). The view's error itself was
not traced into ``write_timing_model``.
