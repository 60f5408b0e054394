.. ===========================================================================
.. release_r12_reset_entry.rst  Top run 48 and head timer ECO top run 49
.. ===========================================================================

==========================================================================
Reset entry repair laid out: top run 48 and the head timer ECO, top run 49
==========================================================================

1. What changed
===============

``ca4201e`` to ``43d441d``: the reset synchronisers' second stages sample
the first instead of taking the asynchronous set
(``rtl_r02_reset_entry.rst``), the testbench and documents take the new
entry edges, and the flavour swap pass holds cells whose masters the flow
may not use. The lane's RTL did not change, so lane run 26 stands; its
sign-off was run again with the new testbench. The version 1 top was laid
out again from synthesis (top run 48), and the head timer ECO was built on
it (top run 49). No ECO script or patch left the build.

2. Runs
=======

One build folder that held lane run 26 and top run 45, copied from the
build folder of the earlier clean rebuild, in one checkout at 8 flow
threads a level. The steps of ``scripts/signoff_all.sh`` after the lane's
build ran by hand in the script's order, with two changes: the lane's
build and views were not run again (their inputs did not change), and the
head timer's limit benches ran beside its sign-off instead of ahead of it.

``make top`` of ``ca4201e`` from 03:35 UTC synthesised, placed, routed and
ran the ECO stage of top run 48. The scan swap took 3,220 flops into the
chains (3,218 in top run 45: the two second synchroniser stages are now
plain flops). The ECO stage's flavour swap pass then stopped
(FLW-0968): on the extracted parasitics it read setup WNS +10.06 ps, and
its one change turned hold buffer ``hold9251`` (``HB4xp67``, R) into a
``BUFx4`` (SL) of the same width, which is not a flavour swap, and took
hold WNS to -4.52 ps. ``HB4xp67`` and every other ``xp`` size is in the
flow's don't-use list, so the resizer had no flavour twin to take for such
cells and took another cell. ``29e9da8`` holds every instance whose master
the flow may not use during the pass (15,308 instances); ``make
top-eco-vt`` on the kept ECO result then made two flavour swaps, setup
WNS +26.15 ps and hold +10.06 ps on the extracted parasitics, and the
flow's final report and GDS steps followed, as the ECO rule runs them
(776 s). In top run 45 the pass had made four swaps and no other change.

The top's sign-off of ``29e9da8`` failed its ``gatesim`` check:
``test=smoke`` counted two restarts in the synthesised and final
netlists, where the gate-level run's random initial state drove
``restart_valid`` in the first cycles of the power-up reset, which the
testbench counted as a restart of a reset's first cycles. ``43d441d``
counts those only for a reset asserted while the block was tracking. The
failing run was stopped after that check, and the top was signed off
again on ``43d441d`` in ``build/signoff/vrob_s2``; the lane was signed off
again on ``43d441d`` as well.

Steps after ``make top`` (driver in the build folder, one log each in
``build/signoff_all``), from 05:42 UTC:

.. code-block:: text

   lane-signoff   rc=0   2804 s   (29e9da8's testbench; run again below)
   lane-rules     rc=0      7 s
   lane-cells     rc=0      3 s
   lane-scan      rc=0     93 s
   lane-picture   rc=0      6 s
   top-rules      rc=0     82 s
   top-cells      rc=0      5 s
   hold-buffers   rc=0      9 s
   top-picture    rc=0      4 s
   top-scan       rc=0    917 s
   four-state     rc=0     11 s
   ht-build       rc=0   3942 s
   ht-frozen      rc=0      0 s
   top-signoff    rc=143 4256 s   (failed gatesim, stopped; see above)
   lane-hold      rc=0    955 s   (on the stopped run's parasitics)
   top-flat       rc=0    988 s   (on the stopped run's parasitics)
   ht-limit-bad   rc=0   2038 s
   ht-limit       rc=0   2054 s
   reset-reach    rc=0     23 s
   ht-four-state  rc=0      9 s
   reset-reach-bad rc=0     6 s
   ht-signoff     rc=0   6518 s
   ht-rules       rc=0     44 s
   ht-cells       rc=0      3 s
   ht-holdbufs    rc=0      9 s
   ht-scan        rc=0    960 s
   ht-picture     rc=0      4 s
   ht-lane-hold   rc=0    636 s
   ht-flat        rc=0    636 s

Sign-off, each with ``lock`` compared and ``--record``, the lane's and the
top's run again on ``43d441d`` beside the head timer's:

.. code-block:: text

   vrob_lane:        SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   vrob (vrob_s2):   SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   vrob_head_timer:  SIGNOFF PASS vrob_head_timer: 30 passed; not applicable: antenna, rebuilt, faults, record

After the top's second sign-off, ``make top-flat`` and ``make
top-lane-hold`` ran again with ``TOP_SIGNOFF=build/signoff/vrob_s2``
(``LANE_HOLD=build/checks/lane_hold_s2``), both rc=0 with the same figures
as on the stopped run's parasitics. The hand-off of version 2 (``make
handoff-release``, rc=0 in 1,488 s) wrote 69 files, and every hand-off SDC
agrees with the committed SDC's port slacks within 0.06 ps at both levels.

The measured tables of the integration notes were then printed by
``scripts/doc_tables.py --lane build/signoff/vrob_lane --top
build/signoff/vrob --lane-run 26 --top-run 48`` from a hand-off of version
1 (``make handoff HANDOFF=build/handoff_v1
HANDOFF_SLACKS=build/checks/handoff_sdc_v1``, rc=0, 69 files, SDCs within
0.06 ps at both levels). The hand-off's SDC script takes only a sign-off
folder named after its design, so the stopped run's ``build/signoff/vrob``
was moved aside and ``vrob_s2`` copied in its place; the script read the
step logs with the top's flat timing and lane-input hold of ``vrob_s2``.

CI (``.ci/run`` with an empty ``HOME``, on a fresh clone of ``43d441d``)
passed with 9 steps in 1,807 s, ``make reset-reach-bad`` among them.

3. Figures
==========

Lane run 26: unchanged; its power at the workload reads 9.23275 mW against
9.23349 mW, from the new testbench's activity.

Top run 48 (version 1): setup at SS, TT, FF +26.1, +205.5, +292.6 ps; hold
at SS, TT, FF +28.6, +16.5, +10.1 ps; 16,273 cells at synthesis, 22,094
placed, cell area 3,048 um2; 85.35 mW; static IR drop 0.51% on the worse
rail; DRC 0. Own checks: trunk layers pass (118 trunk nets, 5,643 um on M6
and M7, 0 wires elsewhere), reserved M7 tracks (9,809 shapes), lane clock
pin clearance 0.260 um, padding (5,763 cells), SLVT 1.0%, scan shift over
36 chains, 1,118 delay cells (block 9,078 against the target of 10,000).
Flat timing (``vrob_s2``): setup +26.1, +205.5, +292.6 ps, hold +28.6,
+16.5, +10.1 ps; flat skew of ``vclk`` 76.8, 53.8, 50.0 ps; flat insertion
at SS 536.2 ps ``vclk``, 503.8 ps ``cfg_clk``; hold at the lane inputs,
flat at FF, +13.38 ps (``g_lane[6].u_lane/wb_store_mask[25]``).

Top run 49 (version 2, the head timer ECO on top run 48): the repair left
hold misses on the ECO's endpoints (RSZ-0064) and the stage put 27 buffers
ahead of them (FLW-0978); the ECO after repair has 455 cells and 554 nets;
the swap pass read setup +29.29 ps and hold +5.22 ps and made no swap.
Sign-off: setup at SS, TT, FF +29.3, +205.2, +271.3 ps; hold +24.2, +12.7,
+5.2 ps; 16,443 cells at synthesis, 22,486 placed, cell area 3,098 um2;
85.41 mW; IR drop 0.51%; ECO goals: 455 cells added (at most 666), 63
swept cells removed, 0 start cells moved, 772 nets rerouted (at most 864);
every frozen item passes. Flat timing: setup +26.8, +205.2, +271.3 ps,
hold +24.2, +12.7, +5.2 ps; flat skew of ``vclk`` 76.8, 53.6, 50.0 ps;
flat insertion at SS 536.2 ps ``vclk``, 503.7 ps ``cfg_clk``; hold at the
lane inputs, flat at FF, +12.41 ps (``g_lane[6].u_lane/wb_store_mask[25]``).
Own checks: trunk layers (118 nets), reserved M7 (9,909 shapes), clearance
0.260 um, padding (5,854 cells), SLVT 1.0%, scan shift over 36 chains,
1,141 delay cells (block 9,101), the largest head timer limit and its late
copy (which failed with two errors, as it must), the four-state run,
``reset_reach.py`` and its bad copy.

The mutant survivors are in ``doc/verification.rst`` section 7.2.

4. Not done
===========

- No ``make signoff`` from an empty build folder and no ``--release`` run
  of this design.
