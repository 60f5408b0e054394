.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

====
Runs
====

1. Lane partition
=================

Each row is one run of the lane flow. Slacks are at the slow corner for
setup and over both corners for hold, with the parasitics of the stage
reached. Overflow is the global router's total, and area is the design
area with the three memories. The records beside this file give the cause
and fix of each run.

===  =================  ======  ======  ======  ========  =====  =========  ==============================
Run  Stage reached      WNS ps  TNS ps  Hold    Overflow  DRC    Area um2   Record
===  =================  ======  ======  ======  ========  =====  =========  ==============================
01   detailed place     -974    -1.3e6  n/a     n/a       n/a    5,388      ``lane_r01_first_place.rst``
02   global route       -8.3    -47     +14.8   16,875    n/a    5,713      ``lane_r02_clock_trunks.rst``
03   global route       +21.6   0       +14.8   1,733     n/a    5,396      ``lane_r02_clock_trunks.rst``
04   clock tree         +21.6   0       +14.8   n/a       n/a    5,396      stopped, RTL and SDC changed
05   placement gate     n/a     n/a     n/a     n/a       n/a    5,345      ``lane_r05_placed_check.rst``
06   detailed route     +11.2   0       0 viol  0         1,815  5,706      ``lane_r06_full_flow.rst``
07   GDS, sign-off      -82.4   -774    -1.1    0         0      5,722      ``lane_r07_aligned_macros.rst``
08   ECO, sign-off      +10.3   0       +10.9   0         0      5,741      ``lane_r07_aligned_macros.rst``
===  =================  ======  ======  ======  ========  =====  =========  ==============================

Run 06's slacks and area are from global route, and its DRC count is the
detailed router's at its ninth pass, where it had stalled. Run 07's figures
are sign-off's, with extracted parasitics, before the ECO stage.

2. Top level
============

Each row is one run of the top flow. Every run so far used a scratch
abstract of the lane outline with an invented lane timing view, so all
figures are estimates.

===  =================  ======  ======  ======  ========  =====  ==============================
Run  Stage reached      WNS ps  TNS ps  Hold    Overflow  DRC    Record
===  =================  ======  ======  ======  ========  =====  ==============================
01   power grid         n/a     n/a     n/a     n/a       n/a    ``top_r01_grid.rst``
02   global place       -0.5    n/a     n/a     n/a       n/a    ``top_r02_place.rst``
03   clock tree         n/a     n/a     -176    n/a       n/a    ``top_r03_clock.rst``
04   clock tree         n/a     n/a     n/a     n/a       n/a    ``top_r04_balance.rst``
05   detailed route     n/a     n/a     n/a     0         3      ``top_r05_route.rst``
===  =================  ======  ======  ======  ========  =====  ==============================

Run 02's slack is with ideal clocks. Run 03's hold figure is the worst left
after repair, before the cfg_clk insertion fix. Runs 04 and 05 record no
slack because they ran on the invented lane timing view.
