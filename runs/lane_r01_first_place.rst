.. ===========================================================================
.. lane_r01_first_place.rst  Lane run 01, first synthesis to placement
.. ===========================================================================

==========================================
Lane run 01: first synthesis to placement
==========================================

1. Run
======

The first lint-clean lane RTL was synthesised and placed with the shared
settings (LVT first, SLVT barred in synthesis, empty adder map, ``-noabc``),
the scan swap and stitch, and a provisional outline of 55.08 x 206.28 um.
The run stopped after detailed placement, as planned.

2. Findings
===========

Synthesis gave 35,854 cells and 5,311 um2 with the three macros, against the
specification's estimate of 24,000 cells. The lane therefore does not fit the
plan's 46 x 163 um at 52%, and the outline was re-derived (see
``lane_floorspecification.rst``).

Placement met every register path with ideal clocks (worst 0.85 ps into
``wmask_in`` of the store port's memory), but the worst slack was set by
``scan_en``::

    Startpoint: scan_en (input port clocked by vclk)
    Endpoint: g_port[2].u_writeback.write_data[62]$_DFF_P_
       750.00  750.00 v input external delay
        61.16  846.13 v load_slew8132/Y (BUFx16f_ASAP7_75t_R)
        ...   (about 30 BUFx16f in series)
    wns max -974.34
    tns max -1289844.62

``repair_design`` drives the 4,283 scan enable pins through a chain of
BUFx16f buffers, and the flow timed that chain against one 1.25 ns cycle.
The global placer also ended above its congestion target
(``GPL-1005 Routability final weighted congestion: 1.4274``).

3. Fix
======

``scan_en`` changes only between shift and capture, while the test clocks
run at 10 ns, so the functional SDC now gives its paths eight ``vclk``
cycles by a multicycle path with its reason. The pin stays free, so that the
flow still repairs hold on the shift paths. The chain's own delay (about
1.4 ns) is judged in shift mode against the 10 ns period.

The RTL changed before the next run (per-entry clock gates, 29,278 cells),
so the runs that follow start from that netlist.

4. Figures
==========

The figures below are from detailed placement with ideal clocks.

=====================  ==============  ==================
Figure                 Run 01          Note
=====================  ==============  ==================
Cells after synthesis  35,854          first RTL
Cell area, synthesis   5,311 um2       with 3 macros
Design area, placed    5,388 um2       54% of the core
WNS (slow)             -974 ps         ``scan_en`` only
Register paths         +0.85 ps        ideal clock
GPL congestion         1.43            target not reached
=====================  ==============  ==================

Hold, routing and DRC were not reached in this run.
