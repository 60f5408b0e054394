.. ===========================================================================
.. top_r01_grid.rst  Top run 1, supply grid stage
.. ===========================================================================

=============================
Top run 1: supply grid stage
=============================

1. Run
======

The first floorplan of the top ran on a scratch abstract of the lane
(46 x 163 um, pins as the plan gives them) and the synthesised top netlist.
The grid stage did not end. Its log stopped after the lane grids:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: lanes - gen_lane\[7\].u_lane
   [INFO PDN-0001] Inserting grid: top

The same grid built in a session of its own took 2 s.

2. Cause and fix
================

``flow/top/pdn.tcl`` called ``pdngen`` itself, and the flow's grid step
calls it again after sourcing the script. The second call rebuilt every
shape over the first one, and was stopped after 28 minutes. The script now
only defines the grid, and the stage takes 40 s.

The same run showed that the shared scan swap stops on the four reset
synchroniser flops (DFFASRHQNx1 has no scan twin). ``flow/top/scan_swap.tcl``
accepts that stop for them alone and fails on any other flop left unswapped.

===========================  ==========  ========
Figure                       Before      After
===========================  ==========  ========
Grid stage                   > 28 min    40 s
Flops swapped to SDFH        2,443       2,443
Flops left out of scan       stop        4
===========================  ==========  ========

Nothing here rests on the lane's views.
