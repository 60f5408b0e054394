.. ===========================================================================
.. top_floorplan.rst  Top-level outline, regions and grids
.. ===========================================================================

===========================
Top-level floorplan sizes
===========================

1. Outline
==========

The top level measures 532.656 x 242.190 um (2.199:1). The figures follow
from the lane's abstract and are computed by ``flow/top/floorplan.py`` at
build time, so that a change of the lane outline moves the whole floorplan.
The plan's first estimate of 444 x 202 um rested on a 46 x 163 um lane. The
lane as built with 112 entries measures 55.08 x 172.8 um, 17.28 um shorter
than the 55.08 x 190.08 um lane of runs 1 to 8.

The outline is the larger of two needs: the width of the lane row with the
east column, and the height of the lane row with the north strip, at 2.2:1.
The width binds, and it depends only on the lane's width and clock pin, so
the die, the lane positions and the channels are those of run 5. The shorter
lane gives its height to the north strip. The strip alone would need
177.12 + 0.54 + 35 + 1.08 = 213.74 um of height, which at 2.2:1 is 470.2 um
of width. The following table gives the figures (top run 9).

===================================  ==========  =============================
Figure                               Value       Rule
===================================  ==========  =============================
Lane                                 55.08 x     lane abstract
                                     172.8 um
Lane position                        0.432 um    grid of the site, M3 and M5
                                     steps       tracks
Channel between lanes                4.536 to    at least 4 um, clock pin
                                     7.560 um    clear on M7, at most 10 um
Lane row, lanes 0 to 7               481.0 um    8 lanes, 7 channels
East column                          44.12 um    at least 44 um
Core margin                          1.08 um     four rows
Port buffer strip                    2.70 um     ten rows under the lane row
Row halo at the lanes                3.834 x     rows cut beside and above
                                     0.54 um     the lanes, half the widest
                                                 channel, so channels get none
North strip                          63.45 um    at least 35 um (bus tracks)
Die                                  532.656 x   2.2:1
                                     242.190 um
===================================  ==========  =============================

2. Regions
==========

The eight lanes stand in one row on the south edge, lane 0 at the west end,
all R0. The lane's clock pin is an M6 bar at the middle of its north edge,
which the top reaches only from an M7 track above it, so each lane is
stepped east from 4 um past its neighbour until that pin lies 0.25 um clear
of every reserved M7 band and M7 strap. The lanes stand at x = 2.592,
63.072, 122.688, 182.736, 243.216, 305.424, 365.904 and 428.544 um, with
channels of 5.400, 4.536, 4.968, 5.400, 7.128, 5.400 and 7.560 um. Their
south pins face the block's south pins across the port buffer strip. Every block port needs a buffer of its own, so the strip holds the
2,724 buffers of the writeback, trim and scan ports, each below the pins that
it joins. The channels carry hard placement blockages and get no rows.

The north strip above the lane row holds the spine segments, the
configuration slave and the reset synchronisers, and takes both clocks from
the middle of the north edge. The east column, beside lane 7, holds the
dispatch input, commit and restart units and the retire outputs, next to
their pins at the east end of the south edge. These three units are fenced
to the column during placement (``flow/top/fences.tcl``): an exclusive
region of 44.12 x 236.79 um from the top of the port buffer strip to the
core's north edge, whose members are the cells of the three units' kept
modules.

3. Pins
=======

Block pins are placed by query in ``flow/top/footprint.tcl``. The pins are
as follows.

=================  =======  ================================================
Pins               Layer    Place
=================  =======  ================================================
Writeback, trim    M5       south edge, each bit at the x of the lane pin
                            that its net reaches, so the lane's element order
                            holds and the stubs run straight
Dispatch, retire,  M5       south edge under the east column, in that order
restart
vclk, cfg_clk      M7       north edge, free tracks nearest the middle
Scan chains        M5       north edge, chains 4L to 4L + 3 over lane L,
                            chains 32 to 35 and scan_en over the column
AXI4-Lite, resets  M5       north edge, east of the clock pins
=================  =======  ================================================

4. M7 reservation
=================

M7 tracks (pitch 64 nm, first at 16 nm) are counted from the die's west
edge in groups of 64. Tracks 48 to 63 of each group belong to the SoC's
cluster buses: 130 bands over the die. ``flow/top/m7_reserve.tcl`` draws a
routing obstruction over each band as the extent of a minimum-width wire on
its tracks, so that the router's spacing rule keeps its own wires, vias and
landings clear of them. Tracks 0 to 47 remain for the block.

5. Supply grid
==============

The grid is built by ``flow/top/pdn.tcl``. The following table gives its
layers.

======  =========  ========  ==========================================
Layer   Width      Pitch     Use
======  =========  ========  ==========================================
M1, M2  18 nm      0.54 um   cell rails
M5      0.12 um    5.4 um    straps in the strips, cut at the lanes
M6      0.288 um   5.4 um    straps in the strips, cut at the lanes
M7      0.544 um   8.192 um  one VSS and one VDD strap in every second
                             group, centred on tracks 34 and 10, clear
                             of the reserved tracks; they meet the lanes'
                             M6 supply pins
M8      1.6 um     10 um     supply, VDD and VSS 5 um apart
M9      1.6 um     10 um     supply, VDD and VSS 5 um apart
======  =========  ========  ==========================================

Cuts between M6 and M7 stand 78 nm apart and those between M8 and M9 114 nm
apart, as the kit's deck needs. Each rail's bumps stand on a 50 um grid with
16 um pads, VDD at (25 + 50i, 25 + 50j) um and VSS offset by 25 um in both
directions. ``flow/top/bumps.py`` writes the feed points on the M9 straps
under each pad into ``signoff/vrob_power.toml``.
