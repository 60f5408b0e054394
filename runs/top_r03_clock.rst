.. ===========================================================================
.. top_r03_clock.rst  Top run 3, clock tree
.. ===========================================================================

========================
Top run 3: clock tree
========================

1. Run
======

The clock tree of run 2's placement (scratch lane abstract with an invented
lane latency of 250 ps) was built with the shared settings. At the slow
corner the top's registers had these arrivals:

==================  =========  ==========  ==========  ================
Registers           Count      Earliest    Latest      Mean
==================  =========  ==========  ==========  ================
vclk, commit        1,978      343 ps      518 ps      361 ps
vclk, dispatch      110        346 ps      508 ps      392 ps
vclk, restart       58         356 ps      440 ps      402 ps
cfg_clk, unfixed    65         93 ps       n/a         n/a
==================  =========  ==========  ==========  ================

Hold repair then stopped with 719 endpoints left and a worst hold slack of
-176 ps, at the dispatch input registers:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_dispatch_input.slot_tag[4]$_DFF_P_/D  549.44  373.16 -176.28 (VIOLATED)

2. Cause and fix
================

cfg_clk's tree reached its 67 registers in 93 ps against vclk's 364 ps, so
every crossing lost 270 ps of setup or hold. ``flow/top/post_cts.tcl`` now
adds buffers at the cfg_clk root until the two means meet. Eleven BUFx4
brought cfg_clk to 361 ps against 364 ps.

The late vclk registers all hung below one buffer that the shared trunk
split (``flow/common/clock_trunks.tcl``) places at the centre of its loads.
Its loads ran from the middle of the east column to its foot, so the buffer
stood at y = 29 um while its driver and its registers stood near y = 120 um,
a detour of about 180 um and 150 ps. The top now moves each split trunk
buffer next to its driver before it legalises and repairs. The dispatch
registers' hold misses are those registers' late clock against input delays
counted from the mean arrival.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
cfg_clk mean arrival, SS     93 ps       361 ps
vclk mean arrival, SS        364 ps      364 ps
Latest vclk register, SS     518 ps      see run 4
===========================  ==========  ==========

Figures rest on the scratch lane abstract and are estimates.
