.. ===========================================================================
.. release_r01_clean_rebuild.rst  Clean rebuild, lane run 11, top run 12
.. ===========================================================================

=====================================================
Clean rebuild: lane run 11 and top run 12
=====================================================

1. Run
======

``make signoff`` was run once on a fresh clone of commit ``c6a9b04`` with
no build folder, at 8 flow threads a level and 6 sign-off jobs. It built
both levels from the committed files to GDS, ran ``signoff run --record``
at each level and ran the project's own checks (``scripts/signoff_all.sh``).
The lane's sign-off and checks ran beside the top's build. The clone had no
copy of the locked limits beside it, so the ``lock`` check of both runs
reads N/A there. CI compares the lock on every landing.

The steps and their times are as follows (``build/signoff_all/steps.txt``).

==============  ======  =======  ==========================================
Step            Return  Time s   What ran
==============  ======  =======  ==========================================
lane            0       5,466    ``make lane lane-views``
lane-signoff    1       923      ``signoff run signoff/vrob_lane.toml``
lane-rules      2       1        trunk layers and padding (trunks fail)
lane-cells      0       2        utilization and SLVT share
lane-scan       0       44       scan shift, lane's final netlist
lane-picture    0       1        ``runs/lane_layout.png``
top             0       3,241    ``make top handoff``
top-signoff     1       3,030    ``signoff run signoff/vrob.toml``
top-rules       2       29       trunk layers, reserved M7, padding
top-cells       0       1        utilization and SLVT share
top-flat        2       587      flat timing, skew and insertion
top-picture     0       3        the top's layout picture
top-scan        0       608      scan shift through all 36 chains
four-state      0       8        four-state reset simulation
==============  ======  =======  ==========================================

The run started at 13:37:38 UTC and ended at 17:13:51 UTC, a wall time of
12,973 s (216 min). The lane's steps after ``lane`` ran beside ``top``, so
their times do not add to the wall time. ``make`` returned 2, because the
two sign-off runs failed and three own checks failed (section 4). It also
wrote GDS of both levels, the hand-off views in ``build/handoff`` and
``runs/signoff.csv``.

2. Lane run 11
==============

The lane was built with the clock pin's M6 shape 0.096 um tall and with
hold repaired 20 ps beyond the budget at its data inputs (flow SDC only).
Synthesis gave 26,349 cells. The tree step inserted 3,244 hold buffers
(2,544 in run 09), global routing had no overflow, and the detailed router
left no marker. The flow's final report read -66.5 ps of setup before the
ECO stage and -12.0 ps after it. The ECO's first detailed route stopped on
DRT-1231, and its second attempt rerouted every net.

Sign-off's figures for lane run 11 are given below. TNS is the sum over the
failing endpoints.

======================  ============  ============  ============
Figure                  SS            TT            FF
======================  ============  ============  ============
Setup WNS               -12.0 ps      +149.8 ps     +213.4 ps
Setup TNS               -41.3 ps      0             0
Hold WNS                +18.4 ps      +12.4 ps      +4.7 ps
Clock arrival (mean)    267.2 ps      196.2 ps      156.4 ps
======================  ============  ============  ============

Six endpoints miss setup at SS, the worst from ``u_head.head_tag_q[0]`` to
the enable of a clock gate copy in entry 2::

    fail setup/func/SS: -0.011964 ns (at least 0), u_head.head_tag_q[0]$_DFF_P_/QN
      to u_entries.g_entry[2].u_gate.u_cell_copy_148/ENA; 6 of 8523 endpoints miss,
      by 0.04131 ns in all

The other figures follow.

==============================  =======================================
Check                           Lane run 11
==============================  =======================================
Verdict                         SIGNOFF FAIL, slack only (25 passed)
DRC                             0 markers beyond a stock block (the two
                                M6.W.3 markers of run 10 are gone)
LVS                             pass
Router markers                  0
Clock skew, port skew, slew     52.5 ps, 31.6 ps, 31.6 ps
Power                           9.22 mW
Static IR drop                  0.19% (1.3 mV)
Placed cells, cell area         30,828, 4,350.5 um2
Utilization (own check)         53.7%
SLVT share                      0.1% (38 cells)
Padding                         pass, 8,747 pin-dense instances
Clock trunk layers              FAIL, 14 wires on 9 of 208 trunk nets
                                off M5 and M6 (0.1 to 1.6 um on M2
                                and M4)
Scan shift, four chains         pass on the final netlist
==============================  =======================================

3. Top run 12
=============

The top was built on lane run 11's views with the strip rails fed at both
ends of the lane row, slew and load margins of 20% and the ECO's fallback
reroute. Synthesis gave 16,168 cells (15,076 without buffers). The tree's
balance added 1,668 buffers in seven rounds and the repair 1,852 hold
buffers. Global routing had no overflow and the detailed router left no
marker. The flow's report read -16.0 ps of setup and -17.6 ps of hold
before the ECO stage and +5.8 ps and +5.1 ps after it. The ECO's first
detailed route finished, so the fallback did not run.

Sign-off's slack is given below. Every corner passes.

======================  ============  ============  ============
Figure                  SS            TT            FF
======================  ============  ============  ============
Setup WNS               +5.8 ps       +212.2 ps     +292.5 ps
Setup TNS               0             0             0
Hold WNS                +5.2 ps       +5.4 ps       +5.1 ps
vclk arrival (mean)     577.5 ps      432.4 ps      349.1 ps
cfg_clk arrival (mean)  564.9 ps      417.6 ps      329.6 ps
======================  ============  ============  ============

The run's layout picture of the top is ``top_r12_layout.png``. The flat
timing script read both netlists with each level's sign-off
parasitics, as follows.

======================  ============  ============  ============
Flat figure             SS            TT            FF
======================  ============  ============  ============
Setup WNS               -10.3 ps      +216.0 ps     +279.1 ps
Hold WNS                -1.8 ps       +0.6 ps       -0.2 ps
vclk skew               86.4 ps       70.8 ps       61.3 ps
vclk insertion          610.7 ps      454.5 ps      367.0 ps
cfg_clk skew            12.0 ps       9.9 ps        8.9 ps
cfg_clk insertion       570.2 ps      421.9 ps      333.5 ps
======================  ============  ============  ============

The flat setup miss at SS lies inside a lane, where the lane's own sign-off
also misses. The other figures follow.

==============================  =======================================
Check                           Top run 12
==============================  =======================================
Verdict                         SIGNOFF FAIL, levels only (27 passed),
                                because the lane's run failed on slack
DRC                             0 markers beyond a stock block
LVS                             pass
Router markers                  0
Clock skew, port skew, slew     77.6 ps, 32.9 ps, 35.8 ps
Electrical, macros, IR          pass
Static IR drop                  0.87% (6.1 mV), against 259.8% on VSS
                                in run 11
Power                           88.7 mW
Placed cells, cell area         24,737, 3,279.3 um2
Cells over both levels          206,188
SLVT share                      1.1% (268 cells)
Padding, reserved M7 tracks     pass (5,753 instances), pass (9,670
                                M7 shapes, none on a reserved track)
Clock trunk layers              FAIL, 395 wires off M6 and M7 on 1,758
                                trunk nets
Mutants                         28 of 30 and 18 of 20 caught (this
                                commit's testbench)
==============================  =======================================

4. Misses
=========

Every miss of the two runs is listed in ``signoff/pending`` with its figure.
Lane run 11 misses setup by 12.0 ps at SS in six paths, and the top's
``levels`` check fails on it. The flat insertion of ``vclk`` is 610.7 ps
against 600 ps, flat hold misses by 1.8 ps at SS and 0.2 ps at FF, and the
clock trunk checks of both levels fail. Top runs 13 and 14 (record
``top_r13_lane_tree.rst``) change the top's clock tree after this run.

The rebuild's pending list still held the rows of run 10 and 11, so both
verdicts read FAIL. With the rows of this commit, the lane's ``slack``
check, run again alone on the same database
(``signoff run signoff/vrob_lane.toml --only slack``), reads OPEN.
