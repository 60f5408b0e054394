.. ===========================================================================
.. top_r04_balance.rst  Top run 4, clock balance of the leaf groups
.. ===========================================================================

==================================
Top run 4: clock balance
==================================

1. Run
======

After run 3's fixes (cfg_clk root delay, split trunk buffers beside their
drivers) the tree of the scratch placement gave these arrivals at the slow
corner:

==================  =========  ==========  ==========  ==========
Registers           Count      Earliest    Latest      Mean
==================  =========  ==========  ==========  ==========
vclk, commit        1,978      343 ps      441 ps      363 ps
vclk, dispatch      110        358 ps      455 ps      381 ps
vclk, restart       58         353 ps      436 ps      394 ps
cfg_clk, config     65         352 ps      362 ps      356 ps
lane clock pins     8          165 ps      206 ps
==================  =========  ==========  ==========  ==========

The top's registers alone spread over 112 ps, against the specification's
100 ps for both levels together. The latest registers are the dispatch
inputs at the foot of the east column, 190 um from the tree's root.

2. Cause and fix
================

The tree builder balances its branches only roughly, and the sinks span the
whole die, from the spine registers along the lane row to the dispatch
registers at the south-east corner. ``flow/top/clock_balance.tcl`` now runs
after the tree. Each leaf net is a group, whose arrival is the mean of its
registers, a lane's group counting its clock pin plus the middle of the
lane's clock tree paths from its slow view. A BUFx4 is added at the head of
every group more than 11 ps before the latest group, round by round, until
none is.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Leaf groups                  239         239
Group arrivals, SS           343-454 ps  443-473 ps
Balance buffers              0           833
Rounds                       -           5
===========================  ==========  ==========

The buffers raise vclk's insertion at the top to about 470 ps at the slow
corner, within the 600 ps limit. Figures rest on the scratch lane abstract,
with an invented lane latency of 240 ps, and are estimates until the lane's
views exist.
