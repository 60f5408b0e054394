.. ===========================================================================
.. trunk_r03_pin_clearance.rst  Top trunk pins moved clear of the M6 supply pairs
.. ===========================================================================

=================================================
Clock trunk layers at the top: pins off the pairs
=================================================

1. Miss
=======

Top run 18 (``trunk_r02_top_pass.rst``) routed the top's trunks alone after
the tree and held them. Eleven trunks kept router markers in that pass and
were handed to the main route, and the base database after detailed
routing had 20 wires off M6 and M7, all on eight of those eleven trunks:

.. code-block:: text

   [INFO FLW-0949] 11 clock trunks with markers left to the detailed route: east_branch_net_7 split_trunk_net_0 clock_balance_net_19 clock_balance_net_20 clknet_5_10_0_vclk_regs clknet_2_0_0_vclk_regs clknet_3_0_0_vclk_regs clknet_5_1_0_vclk_regs clknet_5_16_0_vclk_regs clknet_5_19_0_vclk_regs clknet_5_31_0_vclk_regs
   CHECK FAIL trunk_layers: 134 trunk nets (300 leaf nets), 5699 um on M6,M7, 20 wires elsewhere, 0 unrouted
     clknet_5_10_0_vclk_regs M2 1.42 um at (242.82, 180.81)
     clknet_5_16_0_vclk_regs M4 3.96 um at (494.78, 99.50)
     clknet_5_19_0_vclk_regs M5 3.51 um at (524.06, 116.80)
     ...

2. Cause
========

The pass ended with 15 markers, 12 of metal spacing and 3 shorts, all on
M5, and each between a trunk wire and the blockage that the pass lays on
M2 to M5 outside the pin windows (``4_trunks_drc.rpt`` of run 18):

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction:  obstruction:  obstruction:  obstruction:  net:clknet_2_0_0_vclk_regs
           bbox = (127.5840, 179.4550) - (127.6080, 179.5090) on Layer M5

Each marker lies at a window's edge above or below a trunk pin, and every
such pin stands under an M6 supply pair. The top's M6 pairs (a VSS and a
VDD strap of 0.288 um, 0.096 um apart, 0.672 um in all) repeat every
5.4 um. A window is 1 um square round the pin's centre, so a pin centred
under a pair finds its nearest free M6 track about 0.4 um away, at the
window's edge, and the M5 landing of the via up to it comes within spacing
of the blockage. Three of the eleven trunks are given as examples:

==============================  =================================  ====================  ====================
Trunk                           Pin (y of the pin's box, um)       M6 pair (y, um)       Marker (y, um)
==============================  =================================  ====================  ====================
``clknet_2_0_0_vclk_regs``      ``clkbuf_3_0_0_vclk_regs/A``       179.676 to 180.348    179.455 to 179.509
                                (179.847 to 180.063)
``clknet_5_19_0_vclk_regs``     ``clkbuf_leaf_188_vclk_regs/A``    120.276 to 120.948    120.055 to 120.117
                                (120.447 to 120.663)
``east_branch_net_7``           ``clkbuf_leaf_275_vclk_regs/A``    17.676 to 18.348      18.455 to 18.475
                                (17.847 to 18.063)
==============================  =================================  ====================  ====================

The lane's trunks run on M5 and M6 with its own grid, and its trunk check
passes with 0 wires, so the change is made at the top only.

3. Fix
======

Before the trunks are routed, the trunk step (``flow/top/trunk_route.tcl``)
moves every cell with a trunk pin under an M6 supply pair, or within
0.1 um of one (``CLOCK_TRUNK_PIN_CLEARANCE``), to the nearest row of up to
five above or below that clears all of its trunk pins
(``clear_trunk_pins`` in ``flow/common/clock_trunk_route.tcl``). A row is
taken only where the cell fits inside it and overlaps neither a lane nor a
fixed cell. The moved cells are fixed while the legaliser, with the
padding and lane hooks of every legalisation, makes room round them, and
placement is checked after it. Trunks that still keep markers go to the
main route as before.

4. Top run 19
=============

Top run 19 ran from run 18's placement (the same commit's synthesis and
placement on lane run 14's views, copied) at 8 threads: the tree stage,
the trunk step with the fix, routing, the final report and the ECO. The
tree database repeated run 18's to the byte. The trunk step moved 61 cells,
with a total legalisation displacement of 30.4 um and 0.6 um at most, and
the trunks alone then routed clean in four passes:

.. code-block:: text

   [INFO FLW-0955] 45 supply pairs on M6, 61 trunk cells with a pin under one, 61 moved, 0 not moved:
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0949] 0 clock trunks with markers left to the detailed route:
   [INFO FLW-0942] 134 clock trunk nets held, 0 shapes of odd width
   [INFO FLW-0946] 1 clock trunk nets with long pin escapes: clock_balance_net_39
   [INFO FLW-0947] 0 clock trunk nets with long pin escapes left

The main detailed route went from 7,678 markers to 0 in seven passes (17
minutes), and the ECO rerouted the 3,247 nets that it touched, from 1,230
markers to 0, at its first attempt. The project's rule check passes on both
the base and the ECO database:

.. code-block:: text

   CHECK PASS trunk_layers: 134 trunk nets (300 leaf nets), 5706 um on M6,M7, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 5753 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9971 M7 shapes, 0 on reserved tracks

==================================  ==================  ==================  ==================
Figure                              Run 17 (release)    Run 18              Run 19
==================================  ==================  ==================  ==================
Trunks left to the main route       all 134             11                  0
Wires off M6 and M7                 79                  20 (base)           0 (base and ECO)
Trunk wire on M6 and M7             not recorded        5,699 um            5,706 um
Reserved M7 tracks                  pass                pass                pass, 9,971 shapes
Flow's final report after the ECO   see run 17          +0.08, +4.20 ps     +11.71, +9.87 ps
(setup, hold)
Hold buffers (tree, route, ECO)     1,502, 141, 1,812   1,502, 566, 854     1,502, 462, 1,541
==================================  ==================  ==================  ==================

Run 18's ECO fell back to rerouting every net, and its setup estimate of
+0.08 ps comes from that reroute. Run 19's ECO needed no fallback.

5. Sign-off and flat timing of run 19
=====================================

Sign-off ran on run 19's ECO database at 4 jobs, from a checkout without
the locked limits beside it and without the lane's own sign-off folder.
Every check of the design passed, ``drc`` (5,648 s) and ``lvs`` included.
``levels`` failed because no lane sign-off run stood in that build folder
(``vrob_lane: no run of its own has judged this GDS``), and ``record``
failed on power: 12.081 mW against the 87.096 mW committed for run 17,
since without the lane's run the figure holds the top's cells alone.
Neither is a fault of the design; both pass in the clean rebuild, where
the lane is signed off first (``release_r03_rebuild.rst``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 916 s
   PASS  clocks       16 of 16 items passed, 2089 s
   PASS  mutants      2 of 2 items passed, 4975 s
   PASS  drc          3 of 3 items passed, 5648 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vrob_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 12.081, recorded as 87.096 (within 1.74)
   figures: ... setup_slack_ns=0.011713 hold_slack_ns=0.010013 ...

The flat script (``make top-flat``) on this sign-off folder and the clean
rebuild's lane folder passes at every corner:

========  ===========  ==========  ==============  ==================  ==================
Corner    Flat setup   Flat hold   ``vclk`` skew   ``vclk`` insertion  ``cfg_clk`` insert.
========  ===========  ==========  ==============  ==================  ==================
SS        +11.7 ps     +17.6 ps    71.0 ps         537.2 ps            503.5 ps
TT        +218.9 ps    +7.9 ps     46.0 ps         397.7 ps            371.3 ps
FF        +273.3 ps    +2.3 ps     45.3 ps         324.0 ps            292.8 ps
========  ===========  ==========  ==============  ==================  ==================

6. Result
=========

The clock trunk layer rule passes at the top with 0 wires off M6 and M7,
after four attempts. The clean rebuild of commit ``f7a43b0`` (top run 20)
repeats run 19's tree and ECO databases to the byte, reads SIGNOFF PASS at
both levels and gives the figures of record (``release_r03_rebuild.rst``).
