.. ===========================================================================
.. lane_floorspecification.rst  Lane outline derived from the first synthesis
.. ===========================================================================

==============================
Lane partition floorplan sizes
==============================

1. Outline
==========

The lane partition measures 55.08 x 190.08 um, with the core inset by
1.08 um (four rows) on every side. It holds 1,020 sites by 696 rows. The
plan's first estimate of 46 x 163 um rested on 24,000 cells and is too small
for the lane as written.

The outline follows from the netlist at the start of the floorplan, which is
the synthesised netlist after the floorplan's buffer removal and the scan
swap (SDFHx1 is five sites wider than DFFHQNx1). The following table gives
the figures.

==================================  ===============  ==========================
Figure                              Value            Source
==================================  ===============  ==========================
Cells after synthesis               29,235           ``synth_stat.txt``
Cell area after synthesis           4,809 um2        with three macros
Macro area                          826 um2          3 x 8.36 x 33.6 um
Area at floorplan, after scan swap  5,128 um2        with three macros
Starting utilisation                52%              the specification's
Core area needed                    9,862 um2        5,128 / 0.52
Core area chosen                    9,945 um2        52.92 x 187.92 um
Utilisation at floorplan            51.6%            after the scan swap
Utilisation with tap cells          52.1%            ``2_3_floorplan_tapcell``
==================================  ===============  ==========================

The core was sized on an earlier netlist of the same RTL (5,168 um2 at the
floorplan, 52.0%), and it was kept when the RTL shrank by 40 um2.

2. Aspect
=========

The width is chosen so that the block keeps its 2.2:1 outline with the
plan's other figures: eight lanes with 4 um channels, the 44 um east column
and 2 um die margins. The block's width is then 8 x 55.08 + 7 x 4 + 44 + 4 =
516.6 um, and 2.2:1 gives a height of 234.8 um. Less the lane and the
margins, that leaves 40.7 um for the north strip, above the 35 um that the
strip's buses need.

3. Placement inside the lane
============================

The three status memories stand in one column against the east edge of the
core, R0, pins facing west, centred on the core height with eight rows
(2.16 um) between them. West of the column, past a 1 um row halo, a 4 um
soft blockage keeps the global placer's logic away from the memory pins, so
that the hold buffers of their inputs can be placed next to them. Each
memory input needs about five such buffers, about 160 um2 for the column.

The pins and layers are as follows. M1, M3, M5 and M7 run vertically and
M2, M4 and M6 horizontally on ASAP7.

==============  ======  ==================================================
Edge            Layer   Pins, west to east
==============  ======  ==================================================
South           M5      writeback control fields, ``trim_valid``, then one
                        slice per element: arith, load and store mask bit
                        and trim bit
North           M3, M5  spine inputs, head reports, ``done_vec`` and
                        ``fault_vec`` interleaved by entry, ``scan_out``;
                        alternating layers
North, middle   M6      ``vclk``
==============  ======  ==================================================

Pins on M5 keep off the tracks of the M5 supply straps. The supply pins are
the M6 straps (0.288 um wide, 5.4 um pitch).

4. Clock structure
==================

``vclk`` enters at the middle of the north edge on M6. The tree is built
only above the clock gates and on the five gates with more than 16
registers (the three writeback data gates, the dispatch data gate and the
window gate). The 384 per-entry gates are sized by their load (ICGx2 up to
8 registers, ICGx3 up to 16) and drive their registers directly, so their
outputs are leaf nets, and the six memory clock gates are ICGx4. The
tree's nets that drive only clock cells are the trunks, held to M5 and M6
in global routing; there are 130 of them and no clock net drives both
registers and clock cells.

The following table gives the latency at the registers after the tree,
with placement parasitics and the 5% derates, of run 07.

=========  ===========  ===========  ==========
Corner     Earliest     Latest       Spread
=========  ===========  ===========  ==========
slow       221 ps       348 ps       128 ps
fast       127 ps       204 ps       77 ps
=========  ===========  ===========  ==========

Both exceed the plan's split of about 250 ps inside the lane and its 100 ps
skew; the latest registers are the entry completion counters behind the
13-register gates, whose registers lie up to 37 um apart.
