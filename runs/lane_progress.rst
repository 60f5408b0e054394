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
They were written from the database after the clock tree (``4_cts``), one
corner a session and without a port driver, so they carry the lane's own
clock latency (about 355 ps clock to output at the slow corner). Figures
that rest on them are estimates.

The outline is final (55.08 x 190.08 um). In these early views ``vclk``
still sits at the north-east corner; from the next build it is an M6 pin at
the middle of the north edge (x 27.34 to 27.74 um).

2. State
========

The lane is placed and its tree is built with setup and hold met on
placement parasitics. Global routing is being brought to convergence; the
records ``lane_r01_first_place.rst`` and ``lane_r02_clock_trunks.rst`` give
the steps so far.
