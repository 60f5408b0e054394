.. ===========================================================================
.. top_r06_scan_enable.rst  Top run 6, scan enable in the flow constraints
.. ===========================================================================

==========================================
Top run 6: scan enable in the flow
==========================================

1. Run
======

The first run on the lane's views (written from the lane's clock tree stage)
passed the placed-database gate and ``signoff run --early`` on the placed
database (five checks passed). Repair after the clock tree then ended far
from closure:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3355 hold buffers.
   worst slack max -1454.39
   worst slack min -7218.59

Both worst paths started at ``scan_en`` and ended at cfg_clk registers
(``u_config.error_status_q[0]/SE``), through four hold buffers and a chain of
twenty BUFx16f that the repair had built on the enable's tree.

2. Cause and fix
================

The flow's constraints left ``scan_en`` free, with an input delay and a
multicycle of 8 for setup and 7 for hold, as the lane does. At the top the
enable also reaches cfg_clk registers. The setup count is taken at the
capturing clock and the hold count, by default, at the launching one, so
cfg_clk's registers were asked about 7 ns of hold. ``flow/top/flow.sdc``
now takes both counts at the capturing end (``-end``). A false path from the
enable, tried first, left 2,452 endpoints unconstrained and failed the
placed-database gate. Sign-off times the enable in shift mode at 10 ns,
where ``shift.sdc`` gives it its 4 ns budget, and holds it low in
functional mode.

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Worst setup slack after CTS  -1454 ps        see run 7
Worst hold slack after CTS   -7219 ps        see run 7
Hold buffers                 3,355           see run 7
===========================  ==============  ==============
