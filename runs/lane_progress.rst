.. ===========================================================================
.. lane_progress.rst  Current state of the lane partition
.. ===========================================================================

=======================
Lane partition progress
=======================

1. Views
========

The lane's views stand in ``build/lane/views`` (``vrob_lane.lef``,
``vrob_lane_slow.lib``, ``vrob_lane_typical.lib``, ``vrob_lane_fast.lib``).
They were written from the routed run 07 (``6_final`` with its extracted
parasitics, before the ECO stage), one corner a session and without a port
driver, so they carry the lane's own clock latency (308 ps mean at the
registers, slow corner). Figures that rest on the memories' typical-only
model are estimates. The outline is 55.08 x 190.08 um, and ``vclk`` is an
M6 pin at the middle of the north edge (x 27.34 to 27.74 um).

2. State
========

Run 07 is routed with no router marker and streamed to GDS
(``build/lane/results/asap7/vrob_lane/base/6_final.gds``). The routed
sign-off run (``build/lane/signoff-layout``) found routing, placement,
grid, macros, LVS, DRC, power and IR drop clean (IR drop 0.31%, 2.1 mV, at
8.9 mW). It fails setup by 82 ps at SS and hold by 1 ps at FF, which the ECO
stage repairs, and it fails the clock pin slew (179 ps at TT against 60 ps)
and 66 data slews, which need a run from the clock tree onwards. The record
``lane_r07_aligned_macros.rst`` gives the detail.
