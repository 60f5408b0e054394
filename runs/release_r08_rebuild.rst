.. ===========================================================================
.. release_r08_rebuild.rst  Release 1.4: one make signoff from an empty folder
.. ===========================================================================

==========================================================================
Release 1.4: lane run 24, top run 41 and the head timer ECO, top run 42
==========================================================================

1. The run
==========

``make signoff`` was run on a fresh clone of commit ``1c30c88`` beside the
working checkout, with an empty build folder under ``/var/cache``, from
12:05:39 to 15:29:01 UTC on 2026-12-23 (12,202 s, 203 min). The flow ran at
8 threads a level and sign-off at 6 jobs. In one run it rebuilt the lane
(lane run 24), release 1.3's top (top run 41) and the head timer ECO on that
top (top run 42), and signed off all three configurations with ``lock``
compared:

.. code-block:: text

   lane-signoff: SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ht-signoff: SIGNOFF PASS vrob_head_timer: 30 passed; not applicable: antenna, rebuilt, faults, record

Every step returned 0 but the hand-off (section 3). The final GDS of each
level has the checksum of its earlier build: lane run 24 that of lane runs
22 and 23 (``830d833f...``), top run 41 that of top runs 34 and 37
(``503e7b4b...``), and top run 42 that of top run 40 (``7f47b909...``). The
sign-off figures are those runs' figures, and ``runs/signoff.csv`` was left
unchanged by the three ``--record`` runs.

.. table:: Steps of ``make signoff`` of ``1c30c88`` (``build/signoff_all/steps.txt``)

   ==============  ======  =======  ==========================================
   Step            Return  Time s   What ran
   ==============  ======  =======  ==========================================
   lane            0       2,775    ``make lane lane-views``
   lane-signoff    0       772      ``signoff run signoff/vrob_lane.toml --record``
   lane-rules      0       2        trunk layers and padding
   lane-cells      0       2        utilization and SLVT share
   lane-scan       0       42       scan shift, lane's final netlist
   lane-picture    0       2        ``runs/lane_layout.png``
   top             0       2,529    ``make top``: flow, ECO, swap pass, final report and GDS
   top-rules       0       26       trunk layers, reserved M7, padding, clock pin clearance
   top-cells       0       1        utilization and SLVT share
   hold-buffers    0       4        delay cells by class, both levels
   top-picture     0       2        ``runs/top_layout.png``
   top-scan        0       624      scan shift through all 36 chains
   four-state      0       5        four-state reset simulation
   top-signoff     0       2,524    ``signoff run signoff/vrob.toml --record``
   top-flat        0       361      flat timing, skew and insertion
   lane-hold       0       363      hold at the lane inputs, view and flat
   ht-build        0       1,305    patched copy, its synthesis and the layout ECO
   ht-limit        0       1,020    directed run of the largest limit, n = 15
   ht-limit-bad    0       997      the same run on the copy that is one count late, which must fail
   ht-four-state   0       6        four-state reset simulation of the patched copy
   ht-signoff      0       2,503    ``signoff run signoff/vrob_head_timer.toml --record``
   ht-rules        0       27       yield rules on the ECO's database
   ht-cells        0       1        utilization and SLVT share
   ht-holdbufs     0       3        delay cells over the block
   ht-scan         0       626      scan shift through all 36 chains of the ECO's netlist
   ht-picture      0       2        ``runs/head_timer_layout.png``
   ht-flat         0       387      flat timing of the ECO's top
   ht-lane-hold    0       408      hold at the lane inputs of the ECO's top
   handoff         2       331      ``make handoff-release``, stopped (section 3)
   ==============  ======  =======  ==========================================

The ECO stage (``ht-build``: the patched copy, its synthesis and every
layout stage to the final GDS) took 1,305 s (22 min) against 2,529 s
(42 min) for the top's full flow in the same run. The ECO's goals read 444
cells added (at most 712), 0 start cells moved and 728 nets rerouted (at
most 920).

2. Own checks
=============

Every own check passed on both tops; the figures equal those of
``release_r07_rebuild.rst``:

.. code-block:: text

   top run 41 (release 1.3's top)
   CHECK PASS flat_setup/SS: worst slack 20.2 ps
   CHECK PASS flat_hold/FF: worst slack 7.6 ps
   CHECK PASS flat_skew/SS/vclk: 76.4 ps over 32970 registers (at most 100)
   CHECK PASS flat_insertion/SS/vclk: 545.7 ps, earliest 469.3 ps (at most 600)

   top run 42 (version 2)
   CHECK PASS trunk_layers: 130 trunk nets (303 leaf nets), 5826 um on M6,M7, 0 wires elsewhere, 0 unrouted
   CHECK PASS padding: 5847 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 130 bands of 16 tracks, 9980 M7 shapes, 0 on reserved tracks
   CHECK PASS clock_clearance: 8 partition clock pins, least 0.260 um to an M7 strap or band (at least 0.250 um), 0 short, 132 x ranges of VDD and VSS on M7, 130 bands
   CHECK PASS utilization: 6.4%, 3298 um2 of cells in 51192 um2 beside 76143 um2 of macros
   CHECK PASS slvt_share: 1.4% (321 of 22904 cells, at most 25.0%)
   CHECK PASS hold_buffers: 9466 delay cells over the block, target at most 10000
   CHECK PASS flat_setup/SS: worst slack 21.4 ps
   CHECK PASS flat_hold/FF: worst slack 6.0 ps
   CHECK PASS flat_skew/SS/vclk: 81.2 ps over 33004 registers (at most 100)
   CHECK PASS flat_insertion/SS/vclk: 550.6 ps, earliest 469.3 ps (at most 600)
   SCAN PASS
   FOUR-STATE PASS
   LIMIT PASS n 15, limit 1048576 cycles, 2097298 cycles simulated
   LIMIT FAIL 2 errors            (the copy that is one count late, as required)

Hold at the lane inputs is +15.67 ps flat at FF on both tops
(``g_lane[5].u_lane/disp_vstart[16]``).

3. Hand-off
===========

The hand-off step stopped after the lane's views and the top's clock
arrivals:

.. code-block:: text

   handoff_sdc: build/signoff/vrob_head_timer/report.json is sign-off of vrob_head_timer, not vrob
   make[2]: *** [Makefile:154: handoff-top] Error 1

``scripts/handoff_sdc.py`` and ``scripts/handoff_reports.py`` required the
sign-off report's configuration name to equal the level's name, which holds
for ``vrob`` and ``vrob_lane`` but not for the ECO's configuration. Commit
``f46fa0d`` gives both scripts the configuration's name (``--config``)
beside the level and checks the report's top module as well. Run on this
folder's ECO report, it stops without ``--config``, with ``--config vrob``
and with ``--level vrob_lane``, and passes with ``--config
vrob_head_timer``. That commit changes only the hand-off scripts and the
Makefile's hand-off lines, so no database changes. ``make handoff-release``
of ``f46fa0d`` was then run in the same clone, on the databases and sign-off
folders of this run (section 5).

4. Release runs
===============

``signoff run signoff/NAME.toml --release`` was run in the same clone on
each configuration, each with its own ``--out`` folder under
``build/release/``:

.. code-block:: text

   SIGNOFF PASS vrob_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrob_head_timer: 31 passed; not applicable: antenna, rebuilt, faults

5. Hand-off views
=================

``make handoff-release LANE_RUN="make signoff of 1c30c88" TOP_RUN="make
signoff of 1c30c88"`` of commit ``f46fa0d`` wrote both levels' views into
``build/handoff/`` of the clone from 15:36 to 15:56 UTC: 69 files, the lane
of release 1.3 and the top after the head timer ECO. The manifest's header
names the databases:

.. code-block:: text

   # vrob_lane: views written from /work/rel10/build/lane/results/asap7/vrob_lane/eco/6_final.odb
   # vrob: views written from /work/rel10/build/top/results/asap7/vrob/head_timer/6_final.odb

The top's ``reports/signoff.txt`` is the ECO's sign-off (``Sign-off of
vrob_head_timer``, verdict PASS), whose inputs hold the handed-over GDS's
checksum. Every hand-off SDC times each port group within 0.043 ps of the
committed SDC of its mode at every corner (``reports/sdc_compare.tsv``,
tolerance 0.06 ps), the top's abstract leaves the reserved M7 bands free
(``abstract_m7``: 130 obstructions, 0 overlaps), and the yield rules pass
on the ECO's database.

6. Not run
==========

- ``make views`` itself was not run in the clone. Its targets ``lane`` and
  ``top`` are recipes that call the flow's stages, some of which (the trunk
  escape rounds, the scripted ECO stages) run again on every call, so after
  ``make signoff`` it would redo part of both levels' flows rather than only
  write the views. The views were written by the hand-off step that
  ``make views`` ends with, ``make handoff-release``.

7. CI
=====

``bash .ci/run`` on a fresh clone of ``1c30c88`` with an empty environment
(PATH and FLOW_HOME only, HOME emptied by the script), 4 flow threads and 2
sign-off jobs, beside the lane build of this run:

.. code-block:: text

   ci: PASS test (24m45s)
   ci: PASS test-head-timer (25m15s)
   ci: PASS lane-place (7m17s)
   ci: PASS lane-early (0m34s)
   ci: PASS top-early (1m50s)
   ci: PASS check-floorplan (0m01s)
   ci: PASS four-state (0m04s)
   ci: 7 passed, 0 failed

On this machine, shared with the lane's flow, CI ran past its 20-minute
aim; the landing CI of commit ``b94eb9f`` passed in 771 s.

On a fresh clone of commit ``56d5c44`` (this record's commit less this
paragraph), on the idle machine with 6 sign-off jobs, all 7 steps passed
again: ``test`` 13m07s, ``test-head-timer`` 13m27s, ``lane-place`` 8m02s.
