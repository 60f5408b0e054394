.. ===========================================================================
.. lane_r07_aligned_macros.rst  Lane run 07, memories on the track grid
.. ===========================================================================

========================================
Lane run 07: memories on the track grid
========================================

1. Run
======

Run 07 repeats run 06 from the macro placement, with the memory origins on
the common grid of sites, rows and M4 and M5 tracks (see
``lane_r06_full_flow.rst``). Synthesis and the floorplan were kept.

2. Results
==========

The placement gate passed again::

    CHECK PASS 3_place: constraints, macros and supplies

After the tree and its repair, setup slack was +29.1 ps and hold slack
+14.9 ps with placement parasitics. Global routing converged without
overflow, and its repair left setup slack at +14.4 ps (7 endpoints fixed)
and hold slack at +10.7 ps (314 endpoints, all but a few on scan-in pins).
Detailed routing had 18,358 violations after its first pass.
With the memories on the track grid the router converged: 18,358, 231, 23,
6, 6 and then no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

3. Routed sign-off
==================

``signoff run --only timing,layout,decks`` on the routed lane
(``build/lane/signoff-layout``) gave the following. The pending rows that
the table calls stale were written while no routed lane existed.

===========  ===========  =====================================================
Check        Result       Items that fail
===========  ===========  =====================================================
routing      clean        stale pending row only, no router marker, open or short
placement    clean        stale pending row only
grid         clean        stale pending row only
macros       clean        stale pending row only
antenna      clean        stale pending row only (the kit has no rules)
lvs          clean        stale pending row only
parasitics   clean        stale pending row only
corners      clean        stale pending row only
sdc          PASS
constrained  PASS
exceptions   PASS         the ``scan_en`` multicycle needs the project's proof
slack        fail         setup -82.4 ps at SS (27 endpoints, head fault index
                          and entry fault gates), hold -1.1 ps at FF (one
                          scan-in)
electrical   fail         66 pins over the 320 ps slew limit at SS
clocks       fail         clock pin slew 179 ps at TT against 60 ps (1,433 of
                          4,151 registers), port register spread 64.8 ps
                          against 62.5 ps at SS (7 registers)
===========  ===========  =====================================================

The setup and hold misses go to the ECO stage (``flow/lane/eco.tcl``),
which reads the extracted parasitics, repairs, and reroutes only what
moved. On these parasitics the ECO session saw the same slack as sign-off
(-82.39 ps, -1.10 ps), and its repair reached +10.6 ps setup (89 cells
resized, 81 of them to a faster Vt) and +15.0 ps hold (148 buffers).

The clock pin slew is the lane's open fault. The gates drive their six to
thirteen registers directly, and the thirteen completion counter registers
of an entry lie up to 37 um apart, so an ICGx3 sees a long RC tree. Trees
below the 13-register gates, or those registers placed together, would fix
it at the price of 128 more trunk nets, which the router carried badly in
run 02. That needs a run from the clock tree onwards.

4. ECO stage
============

``make lane-eco`` repaired on the extracted parasitics (89 cells resized,
81 of them to a faster Vt, and 148 hold buffers), rerouted the 1,571 nets
that moved, and reached no router marker in eleven passes (6,062, 455, 109,
28, 10, 10, 0). Sign-off on the ECO database
(``--only slack,electrical,clocks,routing``, ``build/lane/signoff-eco``)
gave setup +10.3 ps and hold +10.9 ps in both modes and at every corner,
routing clean, and port register spread within limit. Still failing are
the clock pin slew (179 ps at TT), 45 data pins over the 320 ps slew limit
at SS, one output at 23.85 fF against 23.04 fF at FF, and ``scan_out[2]``,
which the chain's last flop drives with no port buffer. Sign-off's
``[files]`` now name the ECO database and GDS.

5. Figures
==========

The table compares the routed lane at global route and at sign-off.

=======================  ============  ================================
Figure                   Global route  Sign-off
=======================  ============  ================================
Setup WNS, SS            +14.4 ps      -82.4 ps, +10.3 ps after ECO
Hold WNS, FF             +10.7 ps      -1.1 ps, +10.9 ps after ECO
Router markers           n/a           0
DRC (kit deck)           n/a           0 beyond stock
Clock latency, mean      n/a           308 ps
Clock skew               n/a           122 ps
Power at the workload    n/a           8.88 mW
Static IR drop           n/a           0.31% (2.1 mV)
Utilisation              57%           57.5%
=======================  ============  ================================

Setup fell by 97 ps from global route to extraction, most of it on the head
report's 128-way fault index multiplexer, which spans the entry array.

6. Yield rules on the routed lane
=================================

A count on ``6_final.def`` and the placed database gave the following.
Every scan flop and every cell with four or more inputs (9,106) has a free
site on each side. The 123 clock trunk nets carry 3,384 um of wire, 86% of
it on M5 and M6 (2,053 and 869 um), but 107 of them also have more than
1 um on M2 to M4 (463 um in all, 284 um of it on M4). The global router
holds trunks to M5 and M6, but the detailed router does not keep to the
guides' layers near the pins, so the trunk rule is not met as routed. A
per-net layer range in detailed routing, or trunk buffers placed so that
their pins are reached by stacked vias alone, is the next step; neither was
tried.
