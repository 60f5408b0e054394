.. ===========================================================================
.. top_r02_place.rst  Top run 2, global placement
.. ===========================================================================

================================
Top run 2: global placement
================================

1. Run
======

With the lane at its built size (55.08 x 190.08 um, an abstract written from
the lane's floorplan into the scratch folder) the top's global placement ran
for 11.5 minutes and stopped:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 224966 (59.99%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 4505.01 (+189.98%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

2. Cause and fix
================

The lanes cover two thirds of the core and block M1 to M6 there, so the
placer's congestion estimate counts 60% of all tiles as overflowed, most of
them over the lanes where the top places nothing. Each routability round
then inflated the strip's cells, 190% in all, until the density penalty
diverged with the overflow stuck at 0.20. The estimate says nothing about
the strips, so ``GPL_ROUTABILITY_DRIVEN`` is 0 at the top and congestion is
judged at global route.

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Global placement             failed, 11.5 m  4.5 min
Final overflow               0.20            0.10
Cell area at the end         6,094 um2       2,539 um2
Setup slack, ideal clocks    n/a             -0.5 ps
===========================  ==============  ==============

The slack is an estimate: it rests on the scratch lane abstract, whose
Liberty is invented. The worst path is the crossing from the dispatch slot
registers (vclk) into ``u_config.error_status_q[0]`` (cfg_clk), with 1.1 ns
of logic in one vclk period, and the retire and restart outputs, whose
registers sit in the north-east corner with the commit unit, 190 um from
their pins.
