.. ===========================================================================
.. integration.rst  Notes for placing vrob in the core
.. ===========================================================================

==================================
Grison-VROB integration notes
==================================

1. Block
========

``vrob`` is a hard block for one big core. Every core carries one instance,
next to the vector register file. The block is delivered as GDS, an abstract
LEF, Liberty timing views at the slow, typical and fast corners, the final
netlist, SPEF and the constraints of each mode. ``make views`` builds them
from the repository into ``build/handoff/``.

2. Placement and edges
======================

The outline is a rectangle at 2.2:1, placed with its long edge facing the
vector register file. The south edge carries every wide interface: the
writeback ports and trim masks of lanes 0 to 7 from west to east, each in the
register file's element order, and the dispatch, retire and restart ports at
the east end. The north edge carries ``vclk``, ``cfg_clk``, the resets, the
AXI4-Lite port and scan.

The block routes signals on M1 to M7. A quarter of the M7 tracks over the
block is left free for the SoC's cluster buses. M7 tracks are counted from
the block's west edge in groups of 64, and the last 16 tracks of each group
are free of every block shape, including via landings. M8 and M9 carry the
block's power.

3. Supply
=========

The block is fed from bumps over it. The power grid was designed for each
rail on a 50 um grid of 16 um pads, with VDD and VSS offset by 25 um. The
static IR drop limit of 3% of the supply is shared out as 2.2% in the top
level and 0.8% in each lane partition, because the drops of the two levels
add.

4. Clocks and resets
====================

``vclk`` runs at 800 MHz. ``cfg_clk`` runs at 400 MHz and must be divided from
``vclk`` by the SoC clock controller, with its rising edges on every second
rising edge of ``vclk``. The block times every crossing between the two
clocks as a synchronous single-cycle path, so the two clocks must arrive at
the block's pins aligned within the skew the integration budget gives them.

Every port budget of the interface specification is counted from the mean
arrival of the port's clock at the block's own registers at that corner,
not from the clock pin. The block's registers are clocked some hundreds of
picoseconds after ``vclk`` and ``cfg_clk`` reach its pins, so the SoC must
clock the registers that face the block's ports with the same latency at
each corner. Any difference beyond the clock uncertainty that the block's
constraints carry (38 ps for setup, 8 ps for hold) comes out of the port
budget on one side or the other. If the SoC clocked those registers at the
block's pin time instead, the block's inputs would lose the insertion delay
from their hold margin and its outputs from their setup budget.

The latencies measured on top run 14 (routed, sign-off parasitics, flat
timing script) are given below. The mean is the reference of every port
budget. The range is that of the block's port registers. In run 14 the
earliest ``vclk`` port register lies 72.2 ps before the mean at SS, beyond
the 62.5 ps that sign-off allows, which is listed as open.

.. table:: Register clock latency at the block's ports, top run 14

   ===========  ======  ==========  =================
   Clock        Corner  Mean (ps)   Port registers
                                    (ps)
   ===========  ======  ==========  =================
   ``vclk``     SS      514.7       442.6 to 527.6
   ``vclk``     TT      381.9       328.4 to 398.5
   ``vclk``     FF      305.4       261.5 to 324.4
   ``cfg_clk``  SS      521.7       519.8 to 525.5
   ``cfg_clk``  TT      383.3       381.7 to 386.7
   ``cfg_clk``  FF      301.3       299.8 to 304.6
   ===========  ======  ==========  =================

These figures move with every rebuild of the clock tree, and the Liberty
views in the hand-off carry the block's own arcs, so an integration takes
the latency from the delivered views rather than from this table.

``vrst_n`` and ``cfg_rst_n`` may be asserted asynchronously. Each is released
through its own synchroniser and reaches its synchroniser within 1.25 ns.
Either can be asserted alone. The interface specification states what each
reset does and when the ports accept their first transfer after it.

5. Test
=======

The block has 36 scan chains, four through each lane partition and four
through the top level. Shift runs at 100 MHz on both clocks with ``scan_en``
at 1. The chains never mix clock domains and do not include the reset
synchronisers.
