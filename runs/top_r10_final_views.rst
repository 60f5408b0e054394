.. ===========================================================================
.. top_r10_final_views.rst  Top run 10, first build on the lane's routed views
.. ===========================================================================

==============================================
Top run 10: first build on the lane's routed views
==============================================

1. Run
======

The lane's views from its routed and repaired database (variant ``eco``,
written at 10:26) were the first final views of the 112-entry lane. Their
clock pin carries 19.65 fF, and their clock tree paths are 207 and 287 ps
at the slow corner. ``make top`` built the top on them to GDS in 39 minutes
(variant ``base``, RTL of commit ``8c74499``), with the fences, the lane
overlap step and the repair at global route of run 9. The lane's GDS came
from its ``eco`` variant (``TOP_LANE_GDS``).

2. Results
==========

Placement, global routing and detailed routing went through without a
fault. The fence held 10,223 cells of the three units. The following table
gives the flow's figures at each stage.

===================  ==========  ==========  ==========  ===========
Figure               Clock tree  Global      Routed      Sign-off
                                 route       (flow)
===================  ==========  ==========  ==========  ===========
Setup WNS            +10.7 ps    +10.1 ps    -17.5 ps    -17.5 ps
Setup TNS            0           0           -39.5 ps    -39.5 ps
Hold WNS             +5.0 ps     +5.0 ps     -10.0 ps    -10.0 ps
Balance buffers      1,575       1,575       1,575       1,575
Hold buffers         4,374       4,420       4,420       4,420
Overflow             n/a         0           n/a         n/a
Router markers       n/a         n/a         0           n/a
===================  ==========  ==========  ==========  ===========

The detailed router converged in six passes (9,231, 1,089, 31, 3, 3 and 0
markers) in 18 minutes. Sign-off's timing agreed with the flow's own
extraction to the picosecond. Its worst setup path is the commit scan
(``u_commit/window_q[0][2]`` to ``entry_eligible_q[17]``), and its worst
hold paths are scan shift paths into ``u_commit/entry_vstart_q``.

3. Faults found
===============

The clock tree reached the top's registers at 628 to 658 ps at the slow
corner (placement parasitics), and the lanes' clock pins at 285 to 424 ps,
so the lanes' latest registers stood near 710 ps against the
specification's 600 ps. Three causes were found:

- The tree builder delayed the whole register tree by three BUFx12 at its
  root (75 ps) to meet the lanes' pins plus their latency from the view.
  Its option ``-delay_buffer_derate 0`` did not stop it.
- The balance put each lane's delay buffer at the macro tree's driver, so
  that one BUFx4 drove the long wire to two lanes' pins and added 105 ps
  against a step of 30 ps. Lanes 0, 1, 6 and 7 overshot the target.
- The latest group of the register tree stands at the south-east corner
  (dispatch and retire registers, 515 x 6 um), 657 ps from the clock pin
  at the middle of the north edge, after nine buffer levels.

Sign-off also failed to read the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_balance8237' because a signal with the same name was already created

``insert_buffer`` numbers the buffer and its net alike when both are given
the same name, so 1,537 nets of the balance had a cell's name. The
netlist-based checks (equivalence, RTL, structure, crossings) and the
parasitics of those nets failed on it. Run 11 carries the fixes.

4. Not judged
=============

The lane's GDS was rewritten by the lane's next ECO while sign-off ran, so
LVS and DRC were not run on this database. Flat timing was not run on it.
