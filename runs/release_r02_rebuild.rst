.. ===========================================================================
.. release_r02_rebuild.rst  Release 1.0 rebuild, lane run 14, top run 17
.. ===========================================================================

==================================================
Release 1.0 rebuild: lane run 14 and top run 17
==================================================

1. Run
======

``make signoff`` and then ``make views`` were run once on a fresh clone of
commit ``bfc213e``, which sat beside the working checkout so that the
``lock`` check compared the locked limits, with an empty build folder. The
flow ran at 8 threads a level and sign-off at 6 jobs. The lane's sign-off
and checks ran beside the top's build. The trunk trials of
``trunk_r02_top_pass.rst`` (on run 16's tree database, then top run 18) and
two CI trials shared the machine during the run, so the times are longer
than on an idle machine.

The steps and their times are as follows (``build/signoff_all/steps.txt``).

==============  ======  =======  ==========================================
Step            Return  Time s   What ran
==============  ======  =======  ==========================================
lane            0       4,969    ``make lane lane-views``
lane-signoff    0       1,100    ``signoff run signoff/vrob_lane.toml --record``
lane-rules      0       2        trunk layers and padding
lane-cells      0       2        utilization and SLVT share
lane-scan       0       60       scan shift, lane's final netlist
lane-picture    0       3        ``runs/lane_layout.png``
top             0       3,277    ``make top``
top-signoff     0       3,441    ``signoff run signoff/vrob.toml --record``
top-rules       2       26       trunk layers (fail), reserved M7, padding
top-cells       0       1        utilization and SLVT share
top-flat        0       344      flat timing, skew and insertion
lane-hold       2       144      hold at the lane inputs, view and flat
hold-buffers    0       4        hold buffers by class, both levels
top-picture     0       2        ``runs/top_layout.png``
top-scan        0       812      scan shift through all 36 chains
four-state      0       10       four-state reset simulation
handoff         0       380      ``make handoff``
==============  ======  =======  ==========================================

``make signoff`` started at 00:34:11 UTC and ended at 04:17:41 UTC, a wall
time of 13,410 s (224 min). The lane's steps after ``lane`` ran beside
``top``, so their times do not add to the wall time. ``make`` returned 2,
because two own checks failed (section 5). ``make views`` then ran in
667 s. Every flow stage of both levels and both ECO stages reported nothing
to be done, so it only wrote the hand-off views and reports again, 68 files
with the manifest.

2. Lane run 14
==============

The lane's build is a repeat of lane run 13 at the same thread count. Its
base database gave the same final report as run 12's (setup -30.53 ps,
hold +7.14 ps, TNS -647.85 ps before the ECO), and sign-off gave the same
figures as run 13's to the last digit. Sign-off read SIGNOFF PASS, 28
checks passed, ``lock`` included:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures per corner are given below. TNS is 0 at every corner.

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +15.7 ps      +127.7 ps     +183.9 ps
Hold WNS                    +17.6 ps      +7.9 ps       +2.3 ps
Port skew, ``vclk``         31.9 ps       24.2 ps       19.8 ps
Mean register arrival       281.4 ps      207.4 ps      165.9 ps
==========================  ============  ============  ============

The worst setup path runs from ``lane_reset`` to ``trim_mask[21]``, and the
worst hold path is a scan shift path between two entries. The clock skew
is 55.6 ps and the clock slew 30.4 ps. IR drop is 0.24% on VDD and 0.21%
on VSS, DRC found no marker beyond a stock block, LVS passed, power at the
workload is 9.37 mW, and the bench caught 30 of 30 mutants and 19 of 20
control mutants. Utilization is 53.3% and the SLVT share 0.3%. The trunk
layer rule passes (224 trunk nets, 3,883 um on M5 and M6, 0 wires
elsewhere), as does padding on 8,054 cells, and scan shift passes.

3. Top run 17
=============

The top was built on lane run 14's views with the flow of this commit,
whose constraints give the lanes' clock pins 11 ps more hold uncertainty in
the flow (``top_r16_lane_hold_view.rst``). The ECO's clock step read a flat
skew of 95.8 ps at SS on routed parasitics and added no delay buffer. Its
first detailed route rerouted 3,711 nets. Sign-off read SIGNOFF PASS, 29
checks passed, ``lock`` and ``levels`` included:

.. code-block:: text

   SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures per corner are given below. TNS is 0 at every corner. The flat
figures come from ``scripts/flat_timing.tcl`` over both levels' netlists and
parasitics.

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +13.0 ps      +209.1 ps     +283.5 ps
Hold WNS                    +21.6 ps      +15.7 ps      +10.0 ps
Port skew, ``vclk``         27.6 ps       23.0 ps       21.9 ps
Port skew, ``cfg_clk``      4.0 ps        3.4 ps        3.2 ps
Mean register arrival       517.1 ps      382.6 ps      305.3 ps
Flat setup                  +13.0 ps      +209.1 ps     +283.5 ps
Flat hold                   +17.6 ps      +7.9 ps       +2.3 ps
Flat ``vclk`` skew          92.6 ps       64.1 ps       57.0 ps
Flat ``vclk`` insertion     553.2 ps      411.5 ps      336.3 ps
Flat ``cfg_clk`` insertion  524.6 ps      386.0 ps      304.0 ps
==========================  ============  ============  ============

Every flat hold figure is now the lane's own worst path, a scan shift path
inside the lane. The worst flat hold at a lane input is +14.3 ps at FF
(``g_lane[5]``, ``head_vstart[3]``), where top run 16 had -3.1 ps. IR drop
is 0.49% on VDD and 0.61% on VSS, DRC found no marker beyond a stock block,
LVS passed, and power at the workload is 87.1 mW with the eight lanes. The
bench caught 28 of 30 mutants and 19 of 20 control mutants. Utilization is
6.5% of the free core and the SLVT share 1.3%. Padding passes on 5,753
cells and the reserved M7 tracks hold none of 9,876 M7 shapes.

The trunk layer rule fails:

.. code-block:: text

   CHECK FAIL trunk_layers: 134 trunk nets (300 leaf nets), 5901 um on M6,M7, 79 wires elsewhere, 0 unrouted

Run 16 had 54 wires with the same trunk guides. The two runs differ in
placement from the tree step on, and the difference in the count was not
traced.

4. Hold
=======

``make top-lane-hold`` compares hold at every lane input through the lane's
timing view and flat. On this run no lane input has less than 40 ps at SS
or TT, and at FF:

.. code-block:: text

   FF spine       407 inputs, view error -5.8 to +7.6 ps, mean +5.7 ps
   FF writeback  1317 inputs, view error +5.7 to +10.2 ps, mean +9.1 ps
   FF flat +14.27 ps, view +21.30 ps  g_lane[5].u_lane/head_vstart[3]

The view's error is the same as in run 16 (at most 10.3 ps), and the
11 ps of the flow's margin covers it. The hold buffers of both final
databases by endpoint class (``make hold-buffers``) are as follows.

==========================  ============  ============  ============
Class                       Lane run 14   Top run 16    Top run 17
==========================  ============  ============  ============
Scan shift                  583           790           898
Memory inputs               90            0             0
Lane inputs                 0             486           1,740
Writeback ports             780           0             0
Other input ports           454           808           775
Register to register        148           69            42
Total                       2,055         2,153         3,455
==========================  ============  ============  ============

The classes are those of ``scripts/hold_buffers.py``, which charges a
buffer to the first class that its endpoints reach in the order of the
table. Lane run 13's record counted 2,047 buffers by its own tracing (576
scan, 900 writeback, 461 spine, 9 memory, 101 other), which put buffers
that feed both a register and a memory under the register. The top's tree
step inserted 1,502 hold buffers, global route 141 and the ECO 1,812, where
run 16 had 1,488, 110 and 555. The lane-pin margin is uniform over all
classes, although the view's error at the spine inputs is about 4 ps
smaller than at the writeback inputs.

5. Failed and unchecked
=======================

* ``top-rules`` failed on the trunk layer rule (79 wires), the one item in
  ``signoff/pending``.
* ``lane-hold`` failed at SS, because ``scripts/lane_hold_error.py`` of
  this commit treated an empty list (no lane input under 40 ps) as an
  error. The script was corrected in commit ``7c0ef0d``, and the figures
  of section 4 come from it, run on this rebuild's sign-off folders.
* ``make signoff`` therefore returned non-zero, although both levels read
  SIGNOFF PASS.
* CI on commit ``bfc213e`` fails its early top step: with the lane views a
  file target, ``make top-synth`` asked for the lane's final database,
  which CI does not build. Commit ``b6cd7d3`` names the early views there.
  A CI trial on a fresh clone of commit ``7c0ef0d``, with an empty HOME,
  passed all 6 steps in 15 min. The release build itself does not run
  that step.
* The stand-alone SDCs were not compared with the committed SDCs on this
  run (``doc/integration.rst`` gives the comparison on lane run 11 and top
  run 14).

6. Hand-off and release runs
============================

``make views`` wrote every view of both levels into ``build/handoff``:
GDS, LEF, Liberty at SS, TT and FF, the final netlist and SPEF, the
stand-alone SDCs of both modes at each corner, the reports and the
manifest. The manifest names each file's commit as ``bfc213e`` marked
dirty, because ``signoff --record`` and the picture step had rewritten
``runs/signoff.csv`` and ``runs/top_layout.png`` in the clone before the
views were written. Both files are committed with the records of this run.
``make views`` was called without run names, so the manifest names the
build folders (``lane build in /work/rel/build/lane``) as the runs.

Both levels read SIGNOFF PASS, so ``signoff run signoff/NAME.toml
--release`` was run on each, with 4 jobs and its own output folder:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which compared every figure
with ``runs/signoff.csv`` as the rebuild's ``--record`` runs wrote it and
passed (19 of 19 items at the lane, 20 of 20 at the top). The lane's run
took 1,885 s and the top's 5,557 s, in parallel, with the top's mutants
taking 4,843 s of it.


Release 1.0 is commit ``bfc213e``. It is not signed off in full, because
the specification's clock trunk layer rule, which the sign-off command does
not measure, fails at the top after three attempts. The hand-off goes on
from this rebuild's routed databases.
