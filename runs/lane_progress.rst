.. ===========================================================================
.. lane_progress.rst  Current state of the lane partition
.. ===========================================================================

=======================
Lane partition progress
=======================

1. Views
========

Early views of the lane stand in ``build/lane/views`` (``vrob_lane.lef``,
``vrob_lane_slow.lib``, ``vrob_lane_typical.lib``, ``vrob_lane_fast.lib``).
They were written from the database after the clock tree (``4_cts``) of
run 06, one corner a session and without a port driver, so they carry the
lane's own clock latency. Figures that rest on them are estimates until the
routed views replace them.

The outline is final (55.08 x 190.08 um). ``vclk`` is an M6 pin at the
middle of the north edge (x 27.34 to 27.74 um).

2. State
========

Run 06 (RTL of 01:31) passed the placement gate and ``signoff --early``
(SIGNOFF PARTIAL, every early check passed). After the tree, setup slack
was +37.7 ps and hold slack +14.8 ps on placement parasitics. Global routing
converged with no overflow (M3 66%, M5 54% used), with setup slack
+11.2 ps and no hold violation after repair. Detailed routing is running
(5,900 violations after its third pass, about 15 minutes a pass). The
routed views, the routed sign-off runs and the ECO stage follow it.
