.. ===========================================================================
.. lane_r02_clock_trunks.rst  Lane runs 02 and 03, clock tree and trunks
.. ===========================================================================

==============================================
Lane runs 02 and 03: clock tree against trunks
==============================================

1. Run 02
=========

Run 02 took the RTL with per-entry clock gates (29,278 cells, 395 gates)
through placement, the stock tree and global routing. The tree met setup
after repair, but the global router did not converge::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    violation type: Horizontal congestion
        srcs: net:clknet_0_u_entries.g_entry\[121\].entry_clk
        comment: capacity:19 usage:200 overflow:181

The tree builder had put a tree of its own below every gate, two buffer
levels for as few as six registers. Each of those nets drives clock cells
only, so the trunk rule held 981 nets to M5 and M6, and they crowded the
entry array. The tree also reached 460 ps of insertion, 260 ps of it in
delay buffers that balanced the gated branches, and the memory clock gates
(ICGx1 on a 25 fF pin, which the tree builder skips) gave 457 ps of slew.
312 nets drove both registers and clock cells, mostly dummy loads, which
the trunk rule cannot place on either side.

2. Fix and run 03
=================

Gates are now sized by their load before the tree (ICGx2 up to 8 sinks,
ICGx3 up to 16, ICGx4 above and at the memories) and drive their
registers directly. Only the clock roots and the five gates with more than
16 sinks get trees (``-clk_nets``), and dummy loads are off. A script after
the tree splits any net that still drives both kinds of sink.

Run 03 gave 130 trunk nets and no mixed net, no slew violation, 0.8 points
less utilisation, and after repair 21.6 ps of setup and 14.8 ps of hold
slack (estimated from placement). The router still failed to converge
(1,733 overflow at iteration 5, 1,710 at iteration 25). Two causes showed:

* Each tree root still carried the tree builder's default rule, and each
  of the six roots overflowed by about 180 tracks in its own gcell.
* The rest lay in a band from y = 50 to 80 um across the whole width, all
  vertical. A count of net bounding boxes across horizontal cuts gave the
  lane's north-south demand, 1,690 nets at y = 65 um, against about 1,950
  vertical tracks after the 25% derating, less the memory column.

Run 04 takes the roots off the default rule (``-apply_ndr none``) and
derates M3 and M5 by 10% instead of 25%, since the demand is vertical and
those layers have little pin access to protect.

3. Figures
==========

The table compares the runs after the tree, before global routing.

========================  =============  ===========  ================
Figure                    Run 02         Run 03       Note
========================  =============  ===========  ================
Clock trunk nets          981            130          held to M5, M6
Mixed clock nets          312            0
Delay buffers             89             1
Register latency (slow)   462 ps         368 ps       worst register
Memory clock slew (slow)  457 ps         in limit
Setup WNS after repair    -8.3 ps        +21.6 ps     placement RC
Hold WNS after repair     +14.8 ps       +14.8 ps     15 ps margin
Utilisation               57%            54%
GRT overflow              16,875         1,733        iteration 5
========================  =============  ===========  ================

Neither run reached detailed routing.
