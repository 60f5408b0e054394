.. ===========================================================================
.. top_r08_trunk_guides.rst  Top run 8, clock trunk guides
.. ===========================================================================

=================================
Top run 8: clock trunk guides
=================================

1. Run
======

Run 5's routed database failed the trunk layer check: 242 wires of clock
trunk nets lay off M6 and M7, up to 67 um of M4 on the net that feeds four
lanes' clock pins. The global router's guides already held them there:

.. code-block:: text

   clknet_0_vclk M5 236550 194940 237120 213180
   clknet_1_0_1_vclk M4 28500 208620 87780 209190

2. Cause and fix
================

The global router keeps its clock layer range only for clock nets without a
register sink. It counts a lane's clock pin as one, since the lane's view
has a clock pin, and in this version it left even the root net, which feeds
only buffers, on M5. ``flow/top/trunk_guides.tcl`` now runs ahead of
detailed routing: every guide of a trunk net that spans more than one
routing cell off M6 and M7 moves to M6 (horizontal) or M7 (vertical), with
a stack of guides on M2 to M7 at both of its ends. A first version added
only M6 and M7 at the ends, which the detailed router refused:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net clknet_2_0_1_vclk_regs

With the full stacks it took the guides:

.. code-block:: text

   [INFO FLW-0930] 384 guides of 628 clock trunk nets moved to M6 and M7
   [INFO DRT-0194] Start detail routing.

For this run the repair after global routing was left out on the command
line (``SKIP_INCREMENTAL_REPAIR=1``): its hold repair took 2.5 s an
endpoint over about 1,300 endpoints, which did not fit the time left. The
committed flow keeps it.

3. Status
=========

Global routing ended without overflow (M7 at 1.0% of its tracks). The
detailed router had 13,559 markers after its first pass and 10,177 halfway
through its second when this record was written, against 10,593 and 2,803
in run 5. Its result, the final database and sign-off on it are not
recorded here. On the globally routed database the project's own checks
gave:

.. code-block:: text

   CHECK PASS padding: 5357 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 8612 M7 shapes, 0 on reserved tracks
   CHECK PASS utilization: 6.6%, 2882 um2 of cells in 43578 um2 beside 83757 um2 of macros
   CHECK PASS slvt_share: 7.3% (1687 of 23032 cells, at most 25.0%)

The trunk check needs detailed wires and was not run on it.
