.. ===========================================================================
.. release_r03_rebuild.rst  Release 1.1 rebuild, lane run 15, top run 20
.. ===========================================================================

==================================================
Release 1.1 rebuild: lane run 15 and top run 20
==================================================

1. Run
======

``make signoff`` and then ``make views`` were run once on a fresh clone of
commit ``f7a43b0``, which sat beside the working checkout so that the
``lock`` check compared the locked limits, with an empty build folder. The
flow ran at 8 threads a level and sign-off at 6 jobs. Top run 19 (its
routing, ECO and a sign-off at 4 jobs), a sign-off of top run 18, a CI
trial and the release runs of section 6 shared the machine during the run,
so the times are longer than on an idle machine.

The steps and their times are as follows (``build/signoff_all/steps.txt``).

==============  ======  =======  ==========================================
Step            Return  Time s   What ran
==============  ======  =======  ==========================================
lane            0       5,775    ``make lane lane-views``
lane-signoff    0       1,173    ``signoff run signoff/vrob_lane.toml --record``
lane-rules      0       2        trunk layers and padding
lane-cells      0       2        utilization and SLVT share
lane-scan       0       57       scan shift, lane's final netlist
lane-picture    0       3        ``runs/lane_layout.png``
top             0       4,068    ``make top``, the trunk step included
top-signoff     0       3,658    ``signoff run signoff/vrob.toml --record``
top-rules       0       27       trunk layers, reserved M7, padding
top-cells       0       2        utilization and SLVT share
top-flat        0       472      flat timing, skew and insertion
lane-hold       0       441      hold at the lane inputs, view and flat
hold-buffers    0       3        hold buffers by class, both levels
top-picture     0       1        ``runs/top_layout.png``
top-scan        0       635      scan shift through all 36 chains
four-state      0       7        four-state reset simulation
handoff         0       241      ``make handoff``
==============  ======  =======  ==========================================

``make signoff`` started at 06:21:42 UTC and ended at 10:37:12 UTC, a wall
time of 15,330 s (255 min), and returned 0: every step passed. The lane's
steps after ``lane`` ran beside ``top``, so their times do not add to the
wall time. ``make views`` then ran in 469 s and returned 0. Every flow stage of both
levels and both ECO stages reported nothing to be done, and the top's trunk
step found its trunks held already, so it only wrote the hand-off views and
reports again, 68 files with the manifest. The manifest names each file's
commit as ``f7a43b0`` marked dirty, because ``signoff --record`` and the
picture step had rewritten ``runs/signoff.csv`` and ``runs/top_layout.png``
in the clone, and it names the build folders as the runs. Both files are
committed with this record.

2. Lane run 15
==============

The lane's routed database and its three timing views are lane run 14's to
the byte (same checksums), and sign-off gave run 14's figures to the last
digit. Sign-off read SIGNOFF PASS, 28 checks passed, ``lock`` included:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +15.7 ps      +127.7 ps     +183.9 ps
Hold WNS                    +17.6 ps      +7.9 ps       +2.3 ps
Port skew, ``vclk``         31.9 ps       24.2 ps       19.8 ps
Mean register arrival       281.4 ps      207.4 ps      165.9 ps
==========================  ============  ============  ============

TNS is 0 at every corner. IR drop is 0.24% on VDD and 0.21% on VSS, DRC
found no marker beyond a stock block, LVS passed, power at the workload is
9.37 mW, and the bench caught 30 of 30 mutants and 19 of 20 control
mutants. Utilization is 53.3% and the SLVT share 0.3%. The trunk layer rule
passes (224 trunk nets, 3,883 um on M5 and M6, 0 wires elsewhere), as does
padding on 8,054 cells, and scan shift passes.

3. Top run 20
=============

The top was built on lane run 15's views with the trunk step of commit
``f7a43b0`` (``trunk_r03_pin_clearance.rst``). Its tree database and its
final ECO database are top run 19's to the byte. The trunk step moved 61
cells clear of the M6 supply pairs, routed all 134 trunks without a marker
and held them. The ECO rerouted 3,247 nets at its first attempt. Sign-off
read SIGNOFF PASS, 29 checks passed, ``lock`` and ``levels`` included:

.. code-block:: text

   SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures per corner are given below. TNS is 0 at every corner. Setup
WNS is the ``report.json`` figure ``setup_slack_func_CORNER_ns`` of the
top's sign-off folder. This record first gave +219.3 and +309.0 ps at TT
and FF, which were not sign-off's figures. Sign-off's timing of top run 21,
which rebuilds this flow on the same machine, reads +218.9 and +273.3 ps,
equal to the flat figures. The flat figures come from
``scripts/flat_timing.tcl`` over both levels' netlists and parasitics.

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +11.7 ps      +218.9 ps     +273.3 ps
Hold WNS                    +29.0 ps      +17.4 ps      +10.0 ps
Port skew, ``vclk``         20.8 ps       14.4 ps       15.2 ps
Port skew, ``cfg_clk``      4.1 ps        3.5 ps        3.3 ps
Mean register arrival       507.5 ps      374.9 ps      298.4 ps
Flat setup                  +11.7 ps      +218.9 ps     +273.3 ps
Flat hold                   +17.6 ps      +7.9 ps       +2.3 ps
Flat ``vclk`` skew          71.0 ps       46.0 ps       45.3 ps
Flat ``vclk`` insertion     537.2 ps      397.7 ps      324.0 ps
Flat ``cfg_clk`` insertion  503.5 ps      371.3 ps      292.8 ps
==========================  ============  ============  ============

The worst setup path at SS runs from ``u_dispatch_input/slot_tag[22]`` to
``u_counters.dispatch_count_q[1]``. Every flat hold figure is the lane's own
worst path, a scan shift path inside the lane. IR drop is 0.50% on VDD and
0.65% on VSS, DRC found no marker beyond a stock block, LVS passed, and
power at the workload is 87.0 mW with the eight lanes. The bench caught 28
of 30 mutants and 19 of 20 control mutants. Utilization is 6.5% of the
free core and the SLVT share 1.3%. The three yield rules pass:

.. code-block:: text

   CHECK PASS trunk_layers: 134 trunk nets (300 leaf nets), 5706 um on M6,M7, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 5753 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9971 M7 shapes, 0 on reserved tracks

Against top run 17, setup at SS is 1.3 ps lower, flat skew at SS 21.6 ps
lower and flat insertion at SS 16.0 ps lower. The two runs differ from the
trunk step on, and the change in skew was not traced further.

4. Hold
=======

``make top-lane-hold`` compares hold at every lane input through the lane's
timing view and flat. No lane input has less than 40 ps at SS or TT, and
at FF:

.. code-block:: text

   FF spine       315 inputs, view error +2.9 to +7.7 ps, mean +5.7 ps
   FF writeback  1658 inputs, view error +5.7 to +10.2 ps, mean +9.0 ps
   FF scan         18 inputs, view error -2.1 to +1.4 ps, mean +0.3 ps
   FF flat +19.86 ps, view +26.66 ps  g_lane[3].u_lane/head_vstart[3]

The view's error stays within the flow's 11 ps margin, and the worst flat
hold at a lane input is +19.9 ps (+14.3 ps in top run 17). The hold buffers
of both final databases by endpoint class (``make hold-buffers``) are as
follows.

==========================  ============  ============  ============
Class                       Lane run 15   Top run 17    Top run 20
==========================  ============  ============  ============
Scan shift                  583           898           848
Memory inputs               90            0             0
Lane inputs                 0             1,740         1,689
Writeback ports             780           0             0
Other input ports           454           775           727
Register to register        148           42            241
Total                       2,055         3,455         3,505
==========================  ============  ============  ============

The top's tree step inserted 1,502 hold buffers, global route 462 and the
ECO 1,541, where run 17 had 1,502, 141 and 1,812. The lane-pin margin is
still uniform over the input classes, although the view's error at the
spine inputs is about 3 ps smaller than at the writeback inputs.

5. Failed and unchecked
=======================

* No step of ``make signoff`` failed, and ``signoff/pending`` is empty.
* Top run 20's GDS differs in checksum from top run 19's, although their
  databases are equal. The two files were not compared further.
* The lane-pin hold margin is still uniform over the input classes, so
  the top keeps 3,505 hold buffers (section 4).
* The stand-alone SDCs of the hand-off were compared with the committed
  SDCs in the functional mode at lane run 15 (FF) and top run 20 (SS). The
  worst input and output slacks for setup and hold agreed within 0.04 ps
  (``doc/integration.rst`` section 5). The other corners and the shift
  mode were not compared.

6. Hand-off and release runs
============================

Both levels read SIGNOFF PASS, so ``signoff run signoff/NAME.toml
--release`` was run on each, with its own output folder: the lane's at 3
jobs once its ``--record`` run had ended (2,096 s), and the top's at 5
jobs from the end of the ``top`` step, beside the rebuild's own top
sign-off (4,318 s).

.. code-block:: text

   SIGNOFF PASS vrob_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which compared every figure
with ``runs/signoff.csv`` as the rebuild's ``--record`` runs wrote it and
passed (19 of 19 items at the lane, 20 of 20 at the top). The top's
``--record`` run had written its figures 11 minutes before the top's release run
compared its figures.

Release 1.1 is commit ``f7a43b0``, and it is signed off in full: both
levels read SIGNOFF PASS in one clean ``make signoff``, every own check
passed, and ``signoff/pending`` is empty.
