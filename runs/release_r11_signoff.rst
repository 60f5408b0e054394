.. ===========================================================================
.. release_r11_signoff.rst  Top run 45 finished, head timer ECO top run 47
.. ===========================================================================

=====================================================================
make signoff of b67238e: lane run 26, top run 45 and top run 47
=====================================================================

1. What changed
===============

``b67238e``: the top ECO's flavour swap pass (``flow/top/eco_vt.tcl``)
reads the functional SDC after the extracted parasitics. The SDC's port
budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), and that register is chosen from the latencies that
are loaded when the SDC is read. Read before the parasitics, on top run
45's ECO result, it chose ``g_lane[3].u_segment/disp_vl[39]``, which
arrives at 273.35 ps at FF; read after them it chose
``g_lane[4].u_segment/head_tag[4]``, at 285.58 ps. The stage's hold gate
(FLW-0969) had stopped on -1.42 ps at the lane input
``g_lane[6].u_lane/wb_store_tag[2]``; with the register chosen on the
extracted latencies that input reads +10.80 ps, and the worst hold at FF
is +4.22 ps (``g_lane[3].u_lane/retire_count[2]``), both with the flow's
19 ps of hold uncertainty at the lane clock pins. The ECO stage itself
(``flow/top/eco.tcl``) and the head timer ECO's repair
(``flow/top/head_timer_place.tcl``) still read the SDC before the
parasitics; they were not changed.

2. Runs
=======

One build folder that held lane run 26 and top run 45 up to its ECO stage,
in a clone at 8 flow threads a level. The swap pass of top run 45 ran on
its kept ECO result (``make top-eco-vt``: setup WNS +0.81 ps before, four
swaps, +21.75 ps after; hold +4.22 ps), followed by the flow's final
report and GDS steps, as the ECO rule runs them. ``make signoff`` of
``b67238e`` then found the lane and the top up to date and ran everything
else from 15:33 to 18:26 UTC:

.. code-block:: text

   lane           rc=0     60 s
   top            rc=0    224 s
   lane-signoff   rc=0   1111 s
   lane-rules     rc=0      3 s
   lane-cells     rc=0      2 s
   lane-scan      rc=0     50 s
   lane-picture   rc=0      3 s
   top-rules      rc=0     29 s
   top-cells      rc=0      2 s
   hold-buffers   rc=0      5 s
   top-picture    rc=0      3 s
   top-scan       rc=0    705 s
   four-state     rc=0      5 s
   ht-build       rc=0   1651 s
   ht-limit       rc=0   1229 s
   top-signoff    rc=0   3130 s
   top-flat       rc=0    465 s
   lane-hold      rc=0    489 s
   ht-limit-bad   rc=0   1260 s
   ht-four-state  rc=0      7 s
   reset-reach    rc=0     13 s
   ht-frozen      rc=0      1 s
   ht-signoff     rc=0   3237 s
   ht-rules       rc=0     41 s
   ht-cells       rc=0      2 s
   ht-holdbufs    rc=0      6 s
   ht-scan        rc=0    769 s
   ht-picture     rc=0      3 s
   ht-flat        rc=0    451 s
   ht-lane-hold   rc=0    468 s
   handoff        rc=0    936 s

Sign-off, each with ``lock`` compared and ``--record``:

.. code-block:: text

   vrob_lane:        SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   vrob:             SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   vrob_head_timer:  SIGNOFF PASS vrob_head_timer: 30 passed; not applicable: antenna, rebuilt, faults, record

3. Figures
==========

Top run 45 (version 1): setup at SS, TT, FF +21.7, +202.1, +268.6 ps;
hold at SS, TT, FF +27.6, +15.4, +7.3 ps (the FF figure is the shift
mode's; functional +9.6 ps); 16,209 cells at synthesis, 22,559 placed;
85.39 mW; static IR drop 0.49% VDD, 0.50% VSS. Flat timing over both
netlists: setup +21.7, +202.1, +268.6 ps, hold +27.6, +15.4, +8.1 ps; flat
skew of ``vclk`` 83.8, 65.3, 59.6 ps; flat insertion at SS 554.3 ps
``vclk``, 532.4 ps ``cfg_clk``. Hold at the lane inputs, flat at FF, is
+8.05 ps at ``g_lane[3].u_lane/head_vstart[1]``, and the lane view reads
hold at the lane inputs 5.9 to 10.9 ps better than flat timing. Own checks:
trunk layers pass (115 trunk nets, 5,654 um on M6 and M7, 0 wires
elsewhere), reserved M7 tracks, lane clock pin clearance (0.260 um),
padding, SLVT 0.8%, scan shift over 36 chains, 1,657 delay cells (block
9,617 against the target of 10,000).

Top run 47 (version 2, the head timer ECO on top run 45): the repair left
hold misses on the ECO's endpoints (RSZ-0064), and the stage put 31
buffers ahead of them, those at start registers on the last ECO net of the
path (FLW-0978); the swap pass read setup +22.42 ps and hold +4.23 ps and
made no swap. Sign-off: setup at SS, TT, FF +23.8, +202.3, +267.7 ps; hold
at SS, TT, FF +25.3, +12.6, +5.4 ps (shift mode at SS and TT; functional
+27.6, +14.5 ps); 16,474 cells at synthesis, 22,965 placed; 85.45 mW;
ECO goals: 472 cells added (at most 690), 66 swept cells removed, 0 start
cells moved, 803 nets rerouted (at most 902); every frozen item 0
changes. Flat timing: setup +23.8, +202.3, +267.7 ps, hold +27.6, +14.5,
+5.4 ps; flat skew of ``vclk`` 83.3, 65.0, 59.3 ps; flat insertion at SS
554.2 ps ``vclk``, 535.4 ps ``cfg_clk``; hold at the lane inputs, flat at
FF, +8.05 ps. Own checks: trunk layers pass (115 trunk nets, 0 wires
elsewhere), reserved M7 tracks (9,893 shapes), clearance 0.260 um,
padding (5,810 cells), SLVT 0.8%, scan shift over 36 chains, 1,678 delay
cells (block 9,638), the largest head timer limit and its late copy
(which failed, as it must), the four-state run and ``reset_reach.py``.

The mutant survivors are those of ``doc/verification.rst`` section 7.2:
the top's 4, 21 and 104 (4, 22 and 104 in the head timer ECO's run) and
the lane's 109.

The measured tables of the integration notes were printed by
``scripts/doc_tables.py`` from this run's sign-off folders and a hand-off
of version 1 written from them after the run (``make handoff
HANDOFF=build/handoff_v1 HANDOFF_SLACKS=build/checks/handoff_sdc_v1``,
69 files; every hand-off SDC within 0.053 ps of the committed SDC's port
slacks). ``make signoff`` itself hands over version 2, whose SDC
comparison came within 0.044 ps.

4. Not done
===========

- The build folder was not empty: lane run 26 and top run 45's flow up to
  its ECO stage were built by ``make signoff`` of ``4734992`` and
  ``4a2c025``, whose flow inputs for those stages are the same files. A
  ``make signoff`` of ``b67238e`` from an empty build folder was started in
  a second clone at 17:01; its result is in section 5.
- No ``--release`` run.

5. Rebuild from an empty build folder
=====================================

The rebuild of ``b67238e`` begun at 17:01 built the lane (4,428 s) and the
top (3,162 s), whose final GDS files were equal byte for byte to those of the run of
section 2, and was stopped with its machine during the top's
sign-off and the head timer ECO's build; its build folder was lost. ``make signoff`` was
then started on a new machine (15 cores, 48 GiB), on a fresh
clone of ``548e132``, whose build inputs are those of ``b67238e`` (the
commits after it change documents, run records, pictures,
``runs/signoff.csv`` and the generated part of
``signoff/vrob_head_timer.toml``), with its build folder under
``/var/cache`` empty at the start. It began at 19:48:48 UTC on
2026-12-24, at 8 flow threads a level and 6 sign-off jobs. CI
(``.ci/run``, with an empty ``HOME``) ran beside its first 40 minutes.

The script ended at 01:51:50 UTC (21,782 s, 363 min):

.. code-block:: text

   lane           rc=0   7475 s
   lane-signoff   rc=0   1468 s
   lane-rules     rc=0      6 s
   lane-cells     rc=0      3 s
   lane-scan      rc=0     74 s
   lane-picture   rc=0      3 s
   top            rc=0   5441 s
   top-rules      rc=0     56 s
   top-cells      rc=0      3 s
   hold-buffers   rc=0      8 s
   top-picture    rc=0      4 s
   top-scan       rc=0    833 s
   four-state     rc=0     11 s
   ht-build       rc=0   3460 s
   ht-limit       rc=0   1703 s
   top-signoff    rc=0   5575 s
   lane-hold      rc=0    784 s
   top-flat       rc=0    827 s
   ht-limit-bad   rc=0   1719 s
   ht-four-state  rc=0     11 s
   reset-reach    rc=0     25 s
   ht-frozen      rc=0      1 s
   ht-signoff     rc=143     21 s
   ht-rules       rc=0     70 s
   ht-cells       rc=0      2 s
   ht-holdbufs    rc=0      8 s
   ht-scan        rc=0    954 s
   ht-picture     rc=0      5 s
   handoff        rc=2    780 s
   ht-lane-hold   rc=0    859 s
   ht-flat        rc=0    887 s

.. code-block:: text

   lane-signoff: SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-signoff:  SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On this machine the script's head timer chain (``ht-limit``,
``ht-limit-bad`` and then ``ht-signoff``, in that order) would have ended
after the session that ran it. Once ``ht-build`` had ended, ``make
head-timer-frozen`` (which found ``signoff/vrob_head_timer.toml`` in
agreement with the ECO's patch report) and ``signoff run
signoff/vrob_head_timer.toml -j 6 --out build/signoff_ht_par`` were
started beside the script at 00:22 UTC, without ``--record``, so that its
``record`` check compared the figures with the committed
``runs/signoff.csv``. The script's own ``ht-signoff`` was then stopped by
hand 21 s after it began (rc=143), and ``build/signoff/vrob_head_timer``
was made a link to ``build/signoff_ht_par``, so that the flat timing and
hold at the lane inputs of the ECO read that run's parasitics. The
run beside the script ended at 01:58 UTC:

.. code-block:: text

   SIGNOFF PASS vrob_head_timer: 31 passed; not applicable: antenna, rebuilt, faults

The script's hand-off step began before that run had written its
``report.json`` and stopped on it (``handoff_sdc: missing input
build/signoff/vrob_head_timer/report.json``, rc=2). ``make handoff-release
LANE_RUN="make signoff of 548e132" TOP_RUN="make signoff of 548e132"`` was
run again afterwards on the same databases and sign-off folders; it
ended with rc=0 at 02:30 UTC, 69 files in ``build/handoff/`` at
``548e132``, both levels' report summaries read sign-off PASS and every
own rule PASS, and the hand-off SDCs time every port group within 0.052 ps
of the committed SDCs' slacks at both levels.

Every figure is that of the runs of section 2. The ``--record`` runs of
the lane and the top left ``runs/signoff.csv`` unchanged, the ``record``
check of the head timer ECO's run passed (20 of 20 items), and the three
pictures came out byte for byte as committed. Lane: setup at SS +26.8 ps,
hold at FF +11.5 ps, 26,543 cells at synthesis, 9.233 mW. Top run 45:
setup at SS, TT, FF +21.7, +202.1, +268.6 ps; hold +27.6, +15.4, +7.3 ps;
16,209 cells at synthesis, 22,559 placed; 85.39 mW; IR drop 0.50%; the
swap pass read +21.75 ps after its swaps. Top run 47: setup +23.8,
+202.3, +267.7 ps; hold +25.3, +12.6, +5.4 ps; 16,474 cells at synthesis,
22,965 placed; 85.45 mW; 472 cells added, 66 removed, 0 moved, 803 nets
rerouted. Flat hold at the lane inputs at FF is +8.05 ps in both
versions, and the flat skew of ``vclk`` at FF is 59.6 ps (version 1) and
59.3 ps (version 2). Steps took 1.3 to 2.1 times as long as on the
earlier machine (``top`` 5,441 s against 3,162 s, ``lane-signoff``
1,468 s against 1,111 s, ``ht-build`` 3,460 s against 1,651 s). No
``--release`` run was made.
