.. ===========================================================================
.. release_r04_rebuild.rst  Rebuild of commit 727d9b5, lane 19, top 25
.. ===========================================================================

==========================================================
Rebuild of commit 727d9b5: lane run 19 and top run 25
==========================================================

1. Run
======

``make signoff`` was run once on a fresh clone of commit ``727d9b5``,
which sat beside the working checkout so that the ``lock`` check compared
the locked limits and the locked testbench, with an empty build folder, as
the candidate for release 1.2. The flow ran at 8 threads a level and
sign-off at 6 jobs. The release runs of section 6, a CI run on another
clone, four ECO trials on top runs 22 and 25 and their sign-off checks
shared the machine during the run.

The steps and their times are as follows (``build/signoff_all/steps.txt``).

==============  ======  =======  ==========================================
Step            Return  Time s   What ran
==============  ======  =======  ==========================================
lane            0       6,304    ``make lane lane-views``
lane-signoff    0       1,597    ``signoff run signoff/vrob_lane.toml --record``
lane-rules      0       3        trunk layers and padding
lane-cells      0       3        utilization and SLVT share
lane-scan       0       91       scan shift, lane's final netlist
lane-picture    0       4        ``runs/lane_layout.png``
top             0       5,393    ``make top``, the trunk step included
top-signoff     1       4,970    ``signoff run signoff/vrob.toml --record``
top-rules       0       51       trunk layers, reserved M7, padding
top-cells       0       3        utilization and SLVT share
top-flat        0       665      flat timing, skew and insertion
lane-hold       0       714      hold at the lane inputs, view and flat
hold-buffers    0       5        delay cells by class, both levels
top-picture     0       4        ``runs/top_layout.png``
top-scan        0       949      scan shift through all 36 chains
four-state      0       10       four-state reset simulation
handoff         2       879      ``make handoff``
==============  ======  =======  ==========================================

``make signoff`` started at 01:16:03 UTC and ended at 06:48 UTC with two
failed steps, the top's sign-off and ``make handoff``. ``make views`` was
not run. The hand-off's SDC comparison passed at the lane, within 0.047 ps
in both modes at SS, TT and FF. At the top every port slack session
stopped:

.. code-block:: text

   Error: handoff_port_slack.tcl, 44 handoff_port_slack: /work/rel3/build/signoff/vrob/liberty holds no copy of the corner's Liberty

The top's sign-off folder holds no ``liberty`` folder, while the lane's
does, so ``scripts/handoff_port_slack.tcl`` cannot find the Liberty files
that it reads from there. The comparison at the top has therefore still
not run, and the script must find the libraries another way. ``make
top-lane-hold`` gave, at FF:

.. code-block:: text

   FF spine       394 inputs, view error +5.4 to +9.7 ps, mean +8.5 ps
   FF writeback   535 inputs, view error +7.7 to +10.7 ps, mean +9.9 ps
   FF scan          1 inputs, view error -0.6 to -0.6 ps, mean -0.6 ps
   FF flat +15.76 ps, view +24.87 ps  g_lane[5].u_lane/disp_vstart[16]

The view's error reaches 10.7 ps at the writeback inputs, within the
11 ps at the lanes' clock pins.

2. Lane run 19
==============

Lane run 19 is attempt 2's lane (``hold_r03_scan_order.rst``) from
synthesis. Its final GDS has lane run 18's checksum. Sign-off read SIGNOFF
PASS, 28 checks passed, ``lock`` included:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +24.4 ps      +167.2 ps     +216.8 ps
Hold WNS                    +11.1 ps      +13.6 ps      +3.2 ps
Port skew, ``vclk``         27.7 ps       21.4 ps       17.1 ps
Mean register arrival       277.8 ps      204.7 ps      163.6 ps
==========================  ============  ============  ============

TNS is 0 at every corner, and each figure is the same in the shift mode.
IR drop is 0.24% on VDD and 0.22% on VSS, DRC found no marker beyond a
stock block, LVS passed, and power at the workload is 9.13 mW. The bench
caught 30 of 30 mutants and 19 of 20 control mutants. The project's checks
on the final database:

.. code-block:: text

   CHECK PASS trunk_layers: 224 trunk nets (787 leaf nets), 3883 um on M5,M6, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 8054 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS utilization: 52.7%, 4312 um2 of cells in 8188 um2 beside 843 um2 of macros
   CHECK PASS slvt_share: 0.4% (105 of 28800 cells, at most 25.0%)

Scan shift passes through the lane's four chains (932, 932, 932 and 931
stages), which keep release 1.1's lengths after the reorder.

3. Top run 25
=============

Top run 25 is the top built from synthesis on lane run 19's views. Its
trunk step moved 62 cells clear of the M6 supply pairs and routed and held
130 trunks with no marker. The ECO's clock round added no clock delay
buffer, its setup pass ended at +25.06 ps with 85 cells resized, and its
hold pass found 438 endpoints and inserted 436 delay cells. It rerouted
1,123 nets.

Sign-off failed on one check, ``clocks``, with two clock pins over the
60 ps slew limit at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1458 s
           fail slew/func/TT: 84.322 ps (at most 60), g_lane[2].u_segment/disp_vl[26]$_DFF_P_/CLK; 2 of 3221 pins over
           fail slew/shift/TT: 84.322 ps (at most 60), g_lane[2].u_segment/disp_vl[26]$_DFF_P_/CLK; 2 of 3221 pins over

.. code-block:: text

   SIGNOFF FAIL vrob (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The tree step had left two spine registers far from their leaf buffers,
``g_lane[2].u_segment/disp_vl[26]`` 92.2 um from ``clkbuf_leaf_30`` (whose
other three registers sit in lane 4's segment) and
``g_lane[0].u_segment/disp_vstart[17]`` 87.7 um from ``clkbuf_leaf_25``.
No register of top run 23 hangs more than 30 um from its leaf buffer. The
tree builder's clustering made these leaves, and its cause was not traced
further. Sign-off's timing figures follow. TNS is 0 at every corner.

==========================  ============  ============  ============
Figure                      SS            TT            FF
==========================  ============  ============  ============
Setup WNS                   +14.0 ps      +205.2 ps     +263.4 ps
Hold WNS                    +27.6 ps      +16.2 ps      +10.1 ps
==========================  ============  ============  ============

Port skew of ``vclk`` is 27.4, 18.6 and 14.4 ps at SS, TT and FF. IR
drop is 0.52% on VDD and 0.50% on VSS, DRC found no marker beyond a stock
block, LVS passed, and power at the workload is 84.7 mW with the eight
lanes. The bench caught 28 of 30 mutants and 19 of 20 control mutants,
as in release 1.1. The worst setup path at SS runs from
``u_commit/window_q[0][2]`` to ``u_commit/entry_eligible_q[67]``. The
project's checks on the final database and flat timing over both levels'
netlists and parasitics:

.. code-block:: text

   CHECK PASS trunk_layers: 130 trunk nets (303 leaf nets), 5826 um on M6,M7, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 5753 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9946 M7 shapes, 0 on reserved tracks
   CHECK PASS slvt_share: 1.4% (316 of 22497 cells, at most 25.0%)

==========================  ============  ============  ============
Flat figure                 SS            TT            FF
==========================  ============  ============  ============
Setup                       +14.0 ps      +205.2 ps     +263.4 ps
Hold                        +18.3 ps      +16.2 ps      +8.2 ps
``vclk`` skew               76.4 ps       56.0 ps       46.2 ps
``vclk`` insertion          545.7 ps      403.0 ps      321.9 ps
``cfg_clk`` insertion       505.5 ps      372.9 ps      294.2 ps
==========================  ============  ============  ============

4. Before and after
===================

The table compares the two levels with release 1.1 (lane run 15 and top
run 20, from ``release_r03_rebuild.rst`` and ``hold_r02_delay_cells.rst``).
Cells are sign-off's placed standard cells, and delay cells are counted by
``scripts/hold_buffers.py``.

==========================  ============  ============  ============  ============
Figure                      Lane run 15   Lane run 19   Top run 20    Top run 25
==========================  ============  ============  ============  ============
Delay cells                 2,055         1,002         3,553         1,429
 scan shift                 583           480           848           641
 memory inputs              90            56            0             0
 writeback ports            780           296           0             0
 lane inputs                0             0             1,689         398
 other input ports          454           131           727           230
 register to register       148           39            241           116
 clock delay buffers        0             0             48            44
Standard cells              29,868        28,800        24,614        22,497
Cell area                   4,310.9 um2   4,261.8 um2   3,213.8 um2   3,109.9 um2
Power at the workload       9.37 mW       9.13 mW       87.0 mW       84.7 mW
Setup SS                    +15.7 ps      +24.4 ps      +11.7 ps      +14.0 ps
Setup TT                    +127.7 ps     +167.2 ps     +218.9 ps     +205.2 ps
Setup FF                    +183.9 ps     +216.8 ps     +273.3 ps     +263.4 ps
Hold SS                     +17.6 ps      +11.1 ps      +29.0 ps      +27.6 ps
Hold TT                     +7.9 ps       +13.6 ps      +17.4 ps      +16.2 ps
Hold FF                     +2.3 ps       +3.2 ps       +10.0 ps      +10.1 ps
==========================  ============  ============  ============  ============

Over the block, 8 x 1,002 + 1,429 = 9,445 delay cells against 19,993, so
the hold target of at most 10,000 is met on these databases.

5. Failed and unchecked
=======================

* The top's sign-off failed ``clocks`` (two clock pins at 84.3 ps of slew
  at TT), so commit ``727d9b5`` is not a release, and release 1.1 stays
  the released design. The fix and its trials are in
  ``top_r26_leaf_reach.rst``. They repair the slew, but both trials end
  at +5 to +6 ps of setup at SS, below the project's +10 ps target.
* ``make handoff`` failed at the top (section 1), and ``make views`` was
  not run, so the top's SDC comparison has not run on any sign-off folder.
* The top's ``--release`` run was stopped once the ``--record`` run had
  failed ``clocks``.

6. Hand-off and release runs
============================

The lane's ``signoff run signoff/vrob_lane.toml --release`` ran at 3 jobs
once its ``--record`` run had ended, with its own output folder, and read
SIGNOFF PASS with ``record`` comparing 19 of 19 items:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's was started beside its ``--record`` run and stopped, as above.
The rebuild's ``runs/signoff.csv`` is not committed, so the committed file
stays release 1.1's record.
