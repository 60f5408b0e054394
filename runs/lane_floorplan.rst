.. ===========================================================================
.. lane_floorplan.rst  Lane outline, placement and layout picture
.. ===========================================================================

==============================
Lane partition floorplan sizes
==============================

1. Outline
==========

The lane partition measures 55.08 x 172.8 um (``DIE_AREA`` in the lane's
flow configuration), with the core inset by 1.08 um (four rows) on every
side. The core of 52.92 x 170.64 um holds 980 sites by 632 rows. The plan's
first estimate of 46 x 163 um rested on 24,000 cells and does not hold the
lane as written.

The outline follows from the netlist at the start of the floorplan, which is
the synthesised netlist after the floorplan's buffer removal and the scan
swap (SDFHx1 is five sites wider than DFFHQNx1). The lane has 112 entries
since lane run 09. The following table gives the figures.

==================================  ===============  ==========================
Figure                              Value            Source
==================================  ===============  ==========================
Cells after synthesis               26,352           full-size lane RTL, 112
                                                     entries
Area at floorplan, after scan swap  4,684 um2        with three macros
Macro area                          843 um2          3 x 8.36 x 33.6 um
Starting utilisation                52%              the specification's
Core area needed                    9,008 um2        4,684 / 0.52
Core area chosen                    9,030 um2        52.92 x 170.64 um
Outline height                      172.8 um         core and margins, on the
                                                     2.16 um macro grid
Utilisation with tap cells          52.4%            lane run 09
==================================  ===============  ==========================

Before lane run 09 the lane had 128 entries. After a provisional outline
in run 01 it measured 55.08 x 190.08 um (core 52.92 x 187.92 um), sized in
the same way from a netlist of 29,235 cells. That outline is no longer
used.

2. Aspect
=========

The width of 55.08 um is kept from the 128-entry outline, because the south
edge holds the writeback and trim pins of 64 element slices and the top's
width is set by the lane row. Only the height followed the smaller netlist.
The top level's outline, channels and north strip are derived from the
lane's abstract in the record Top-level floorplan sizes, section 1.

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

``vclk`` enters at the middle of the north edge on M6. In runs 07 and 08 the
tree was built only above the clock gates and on the five gates with more
than 16 registers, and the 384 per-entry gates drove their registers
directly. The following table gives the latency at the registers after the
tree, with placement parasitics and the 5% derates, of run 07 (128
entries).

=========  ===========  ===========  ==========
Corner     Earliest     Latest       Spread
=========  ===========  ===========  ==========
slow       221 ps       348 ps       128 ps
fast       127 ps       204 ps       77 ps
=========  ===========  ===========  ==========

Both exceeded the plan's split of about 250 ps inside the lane and its
100 ps skew; the latest registers were the entry completion counters behind
the 13-register gates, whose registers lay up to 37 um apart. Since run 09
every clock gate is copied for each group of at most seven nearby registers
(``CLOCK_GATE_SPLIT``), so no gate needs a tree below it. In lane run 11
sign-off measured a mean register latency of 267.2 ps at SS and a skew of
52.5 ps.

5. Layout picture
=================

``runs/lane_layout.png`` shows the routed lane of lane run 26 after its ECO
stage, north up, at 6 pixels a micron (330 x 1037 pixels). It is drawn by
``make lane-picture`` from the final database with
``flow/common/layout_png.py``. The memory column is purple against the east
edge. Flops are blue, clock buffers and clock gates amber and the other
logic cells grey-green. The wires of the 231 clock trunk nets are red, with
``vclk`` entering at the middle of the north edge. Fill, decap and tap
cells and the supply straps are left out, so that the placement stays
readable.

.. figure:: lane_layout.png
   :width: 165px

   Lane run 26: memory column, placed cells and clock trunks.

The picture replaces the earlier one, which drew every metal layer from M2
up over the cells and was too pale to read.
