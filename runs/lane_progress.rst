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

The lane is routed, with its ECO, and streamed to GDS
(``build/lane/results/asap7/vrob_lane/eco/6_final.gds``, picture in
``lane_layout.png``). Sign-off passes routing, placement, grid, macros,
LVS, DRC, power and IR drop (0.31%), and setup (+10.3 ps) and hold
(+10.9 ps) after the ECO. It still fails the clock pin slew (179 ps at TT
against 60 ps), 45 data slews and one capacitance, and a missing port
buffer on ``scan_out[2]``. The routed trunks leave 463 um on M2 to M4.
``lane_r07_aligned_macros.rst`` gives the detail. The views in
``build/lane/views`` are from the routed lane before the ECO.
