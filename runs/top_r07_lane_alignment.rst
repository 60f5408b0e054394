.. ===========================================================================
.. top_r07_lane_alignment.rst  Top run 7, lanes aligned at their latest registers
.. ===========================================================================

==================================================
Top run 7: lanes aligned at their latest registers
==================================================

1. Run
======

With run 6's fix the clock tree stage ran again. The leaf groups were
balanced with each lane counted at the middle of its clock tree paths
(198 and 304 ps at the slow corner, so 251 ps). Hold repair then stopped:

.. code-block:: text

   0 |  0 |  0 |  0 | +0.0% | -88.164 | -60501.746 | g_lane[0].u_lane/wb_load_fault
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4724 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

2. Cause and fix
================

The lane's own tree spreads its registers over 106 ps, and its writeback
and trim registers, at its south edge and farthest from its clock pin, are
its latest. The block's input budgets count from the top's mean register
arrival, so when the lane's middle was aligned with the top's registers the
lane's writeback registers clocked about 50 ps after the top's mean, and
each of the 2,297 writeback pins asked up to 88 ps of hold. The balance now
counts a lane at its latest register (its max clock tree path), which
aligns those port registers with the top. The flow's hold margin at the top
is 5 ps, and the repair may add buffers up to 40% of the instances.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Lane latency counted, SS         251 ps          304 ps
Leaf groups after balance, SS    535-585 ps      529-559 ps
Balance buffers                  441             527
cfg_clk root buffers             16              16
Hold endpoints before repair     2,297           1,314
Hold buffers                     4,724 (stop)    19
Setup slack after repair         n/a             +11.4 ps
Hold slack after repair          -54.4 ps        +5.0 ps
===============================  ==============  ==============

The lane's spread of 106 ps alone exceeds the specification's 100 ps skew
over both levels, so flat skew can only pass once the lane's tree is
tighter. Figures are the flow's estimates before routing.
