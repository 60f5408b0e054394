.. ===========================================================================
.. release_r05_rebuild.rst  Rebuild of commits 5017b8f and 058c404
.. ===========================================================================

==================================================================
Release 1.2 rebuild: lane run 20, top runs 29 and 30
==================================================================

1. Runs
=======

``make signoff`` was run on a fresh clone beside the working checkout, so
that the ``lock`` check compared the locked limits and the locked
testbench, with an empty build folder under ``/var/cache``. The flow ran
at 8 threads a level and sign-off at 6 jobs. A CI run on another clone (4
flow threads, 3 sign-off jobs) and the release runs of section 6 shared
the machine.

- Try 1, commit ``5017b8f`` (the top's ECO in two rounds,
  ``top_r28_eco_round2.rst``), started at 14:16 UTC. The lane step built
  lane run 20 in 2,964 s, and the lane's sign-off read SIGNOFF PASS. The
  top step (top run 29) failed in the ECO's second round after 3,012 s,
  and ``make signoff`` stopped there (section 2).
- Try 2, commit ``058c404``, which takes the second round back out, was
  run in the same clone after ``git pull``, at 17:04 UTC. The stages are
  keyed by their inputs' content, so the lane step rebuilt nothing (48 s),
  and the top step ran the ECO and the final report and GDS again on top
  run 29's routed base: that database is top run 30. Every check of both
  levels ran again.

2. Try 1: the second ECO round failed
=====================================

Top run 29's base is top run 25's: the same slacks before the ECO (-72.3
ps setup, -63.2 ps hold on the base's parasitics), and the same three far
leaf sinks moved. Its first ECO round equals top run 28's trial (534 cells
changed, 1,129 nets rerouted), and its second round's repair equals the
trial's too:

.. code-block:: text

   ECO round 1, routed and extracted:  worst slack max 4.96, worst slack min 7.65
   round 2 setup repair: WNS 4.964 -> 20.185 ps, 2 VT swaps, 1 pin swap
   round 2 hold repair: 37 hold buffers, worst 10.030 ps
   [INFO FLW-0950] ECO: 39 cells changed, 78 nets rerouted (touched)

The detailed route of the second round then failed twice:

- With ``ECO_REROUTE=touched``, the router reported 3,283 nets whose
  guides miss a pin (``pin not visited``), among them nets that round 2
  did not touch, such as ``fault_chain[751]`` and ``wb_load_mask[278]``,
  then 27 ``checkConnectivity break`` nets (``wb_load_mask[310]`` among
  them), and OpenROAD stopped on a segmentation fault.
- With ``ECO_REROUTE=all``, it stopped on ``DRT-0206 checkConnectivity
  error`` (a clock balance net, ``clock_balance_net_43``, among those
  listed).

A first reading was that the database that round 2 loads keeps stale
guides for the nets that round 1 rerouted. A trial on try 1's round 1
database (top run 31, stopped in its detailed route) contradicts it: with
every net's guides cleared and a full global route first, the global
router routed 0 nets (every net already had wires), the detailed router
read guides for the 78 touched nets alone (357 guides), and it still
reported 3,212 nets with ``pin not visited``. The cause is therefore open.
Commit ``058c404`` goes back to one ECO round, whose result on this base is known from top run 26.

3. Try 2: steps and verdicts
============================

The steps of try 2 and their times (``build/signoff_all/steps.txt``):

==============  ======  =======  ==========================================
Step            Return  Time s   What ran
==============  ======  =======  ==========================================
lane            0       48       ``make lane lane-views``, nothing rebuilt
lane-signoff    0       1,047    ``signoff run signoff/vrob_lane.toml --record``
lane-rules      0       4        trunk layers and padding
lane-cells      0       2        utilization and SLVT share
lane-scan       0       53       scan shift, lane's final netlist
lane-picture    0       2        ``runs/lane_layout.png``
top             0       1,138    ``make top``: the ECO, final report and GDS
top-signoff     0       3,034    ``signoff run signoff/vrob.toml --record``
top-rules       0       35       trunk layers, reserved M7, padding
top-cells       0       3        utilization and SLVT share
hold-buffers    0       4        delay cells by class, both levels
top-picture     0       2        ``runs/top_layout.png``
top-scan        0       746      scan shift through all 36 chains
four-state      0       8        four-state reset simulation
top-flat        0       409      flat timing, skew and insertion
lane-hold       0       432      hold at the lane inputs, view and flat
handoff         0       788      ``make handoff``
==============  ======  =======  ==========================================

Try 2 took 5,008 s (83 min) of wall time, from 17:04:27 to 18:27:55 UTC,
and every step returned 0. Both levels read SIGNOFF PASS with ``lock``
compared:

.. code-block:: text

   lane-signoff: SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on the final databases:

.. code-block:: text

   CHECK PASS trunk_layers: 224 trunk nets (787 leaf nets), 3883 um on M5,M6, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 8054 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS utilization: 52.7%, 4312 um2 of cells in 8188 um2 beside 843 um2 of macros
   CHECK PASS slvt_share: 0.4% (105 of 28800 cells, at most 25.0%)
   CHECK PASS trunk_layers: 130 trunk nets (303 leaf nets), 5826 um on M6,M7, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 5753 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9919 M7 shapes, 0 on reserved tracks
   CHECK PASS utilization: 6.3%, 3247 um2 of cells in 51192 um2 beside 76143 um2 of macros
   CHECK PASS slvt_share: 1.4% (316 of 22497 cells, at most 25.0%)
   FIGURE hold_buffers/block: 9445 (8 x 1002 in vrob_lane, 1429 in vrob)
   CHECK PASS hold_buffers: 9445 delay cells over the block, target at most 10000

Flat timing over both levels' netlists and parasitics (``make top-flat``):

==========================  ============  ============  ============
Flat figure                 SS            TT            FF
==========================  ============  ============  ============
Setup                       +5.0 ps       +207.6 ps     +262.8 ps
Hold                        +18.3 ps      +14.9 ps      +7.6 ps
``vclk`` skew               76.4 ps       56.0 ps       45.1 ps
``vclk`` insertion          545.7 ps      403.0 ps      320.8 ps
``cfg_clk`` insertion       505.5 ps      372.9 ps      294.2 ps
==========================  ============  ============  ============

Hold at the lane inputs at FF (``make top-lane-hold``): the lane view's
error is +5.4 to +9.7 ps at the 391 spine inputs and +7.7 to +10.7 ps at
the 512 writeback inputs, within the 11 ps at the lanes' clock pins; the
worst flat hold at a lane input is +15.67 ps
(``g_lane[5].u_lane/disp_vstart[16]``). Scan shift passed through all 36
chains and the four-state reset run passed. ``make handoff`` compared every
hand-off SDC with the committed SDC of its mode at SS, TT and FF at both
levels:

.. code-block:: text

   handoff_sdc_compare: vrob_lane agrees within 0.06 ps in every mode and corner
   handoff_sdc_compare: vrob agrees within 0.06 ps in every mode and corner

This is the first run of the top's comparison: ``scripts/handoff_port_slack.tcl``
now reads the libraries from sign-off's own timing script of each mode and
corner (commit ``d546660``). It was seen to fail on two bad inputs, on a
scratch copy of lane run 20's sign-off folder at SS: with the library list
line removed from ``timing/func/SS/sta.tcl`` (``... sta.tcl gives no
library list (set ::so::libs)``, exit 1) and with the list's first file
replaced by a path that does not exist (``sign-off's library
/nonexistent/missing_view.lib is missing``, exit 1).

4. Lane run 20 and top run 30
=============================

Lane run 20 has lane run 19's sign-off figures, cells and delay cells in
every class. Top run 30 is top run 29's base through the one-round ECO of
commit ``058c404``, which is the ECO of top run 26 on the same base: 3
far leaf sinks moved, 436 hold buffers, 1,129 nets rerouted, and the same
sign-off figures. Its worst setup path at SS is again
``u_commit/window_q[0][2]`` to ``u_commit/entry_eligible_q[67]``.

==========================  ============  ============  ============
Sign-off figure             SS            TT            FF
==========================  ============  ============  ============
Lane setup WNS              +24.4 ps      +167.2 ps     +216.8 ps
Lane hold WNS               +11.1 ps      +13.6 ps      +3.2 ps
Lane port skew, ``vclk``    27.7 ps       21.4 ps       17.1 ps
Top setup WNS               +5.0 ps       +207.6 ps     +262.8 ps
Top hold WNS                +27.5 ps      +14.9 ps      +7.6 ps
Top port skew, ``vclk``     27.4 ps       18.6 ps       14.4 ps
==========================  ============  ============  ============

Setup is ``setup_slack_func_CORNER_ns`` and hold the lower of the two
modes' ``hold_slack_*_CORNER_ns`` in each level's ``report.json``. IR drop
is 0.24% on VDD and 0.22% on VSS at the lane, 0.52% and 0.50% at the top.
DRC found no marker beyond a stock block at either level, and LVS passed.

5. Before and after
===================

Release 1.1 is lane run 15 and top run 20 (``release_r03_rebuild.rst``).
Delay cells are counted by ``make hold-buffers``, cells are sign-off's
placed standard cells (``placed_cells``), and power is sign-off's at the
workload at TT.

==========================  ============  ============  ============  ============
Figure                      Lane run 15   Lane run 20   Top run 20    Top run 30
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
Setup SS                    +15.7 ps      +24.4 ps      +11.7 ps      +5.0 ps
Setup TT                    +127.7 ps     +167.2 ps     +218.9 ps     +207.6 ps
Setup FF                    +183.9 ps     +216.8 ps     +273.3 ps     +262.8 ps
Hold SS                     +17.6 ps      +11.1 ps      +29.0 ps      +27.5 ps
Hold TT                     +7.9 ps       +13.6 ps      +17.4 ps      +14.9 ps
Hold FF                     +2.3 ps       +3.2 ps       +10.0 ps      +7.6 ps
==========================  ============  ============  ============  ============

Over the block, 8 x 1,002 + 1,429 = 9,445 delay cells against 19,993: the
hold target of at most 10,000 is met. Cells, cell area and power fall at
both levels. Setup at SS rises at the lane and falls at the top, from
+11.7 to +5.0 ps, so **the project's setup target of +10 ps at SS is
missed at the top and flat** (section 7). Hold stays positive at every
corner at both levels and flat.

6. Release runs
===============

Both levels read SIGNOFF PASS, so ``signoff run signoff/NAME.toml
--release`` was run on each with its own output folder: the lane's at 3
jobs on the sign-off folder of try 1 (the lane is the same in both tries),
and the top's at 5 jobs from the end of try 2's ``top`` step, beside the
``--record`` run:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The rebuild's ``runs/signoff.csv`` and layout pictures are committed with
this record.

7. Failed, missed and unchecked
===============================

* Setup at SS at the top and flat is +5.0 ps, under the project's +10 ps
  target and under release 1.1's +11.7 ps; sign-off's bar of 0 passes. The
  ECO's reroute takes the margin that its setup pass leaves on the base's
  parasitics (``top_r26_leaf_reach.rst``), and the second round that
  repairs it on extracted parasitics could not route (section 2).
* Try 2 is not a rebuild from an empty build folder: it ran in try 1's
  clone after ``git pull``, and its lane and the top's base stages were
  kept because their inputs' content had not changed. A rebuild of commit
  ``058c404`` from an empty folder was not run.
* ``make views`` ran after ``make signoff`` and rebuilt no database (it
  reran the placement and trunk checks). Its hand-off manifest lists 69
  files at ``058c404...-dirty``: the run had rewritten the committed layout
  pictures and ``runs/signoff.csv`` in the clone. Its SDC comparisons
  agreed within 0.06 ps at both levels in both modes at SS, TT and FF.
* Top runs 28, 29 and 31 have no routed result of the second ECO round,
  and the cause of its router errors is open (section 2).
