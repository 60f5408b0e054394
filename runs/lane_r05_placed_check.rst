.. ===========================================================================
.. lane_r05_placed_check.rst  Lane run 05, the placement gate fails
.. ===========================================================================

=====================================
Lane run 05: the placement gate fails
=====================================

1. Run
======

Run 05 was the first build through ``make lane-place``, which ends with the
gate ``flow/common/check_placed.tcl`` on ``3_place.odb``. The gate fails a
placed database on an SDC name that matches nothing, an unconstrained
endpoint, an illegal macro or an unconnected supply pin. It failed::

    CHECK FAIL supply pin load_slew7124/VSS is not on a supply net
    CHECK FAIL supply pin load_slew7120/VDD is not on a supply net
    [ERROR FLW-0907] 3_place: 6652 problems
    make: *** [flow/lane.mk:24: lane-place] Error 2

The constraints passed (``3_place_check_setup.rpt`` was empty and no SDC
pattern went unmatched), and so did the three macros.

2. Cause and fix
================

The flow connects supplies once, when the power grid is built. The 3,326
buffers that placement repair added afterwards stayed off VDD and VSS until
the final report's ``global_connect``, so every database between placement
and the final one had floating supply pins. ``POST_DETAIL_PLACE_TCL`` now
runs ``global_connect``, and so does the repair after the clock tree.

The failure also shows the gate failing on a real fault, as a check of the
project's own must once.

3. Figures
==========

The table gives the gate's verdict before and after the fix.

===========================  ==========  ==========
Item                         Run 05      After fix
===========================  ==========  ==========
Unmatched SDC patterns       0           0
``check_setup`` lines        0           0
Macro problems               0           0
Floating supply pins         6,652       0
===========================  ==========  ==========

The RTL changed during the run (``vrob_lane_entries.sv`` and
``vrob_lane_head.sv``), so the fixed flow was run again from synthesis as
run 06.
