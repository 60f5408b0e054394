.. ===========================================================================
.. release_r07_rebuild.rst  Release 1.4: rebuild and head timer ECO
.. ===========================================================================

==================================================================
Release 1.4: lane run 23, top run 37 and the head timer ECO
==================================================================

1. Rebuild of release 1.3
=========================

``make signoff`` was run on a fresh clone of commit ``7d8e66f`` beside the
working checkout, with an empty build folder under ``/var/cache``, from
04:09 to 07:04 UTC (10,517 s). The flow ran at 8 threads a level and
sign-off at 5 jobs. Release 1.3's RTL, constraints, scripts and sign-off
configurations are unchanged at that commit. It gave lane run 23 and top run
37, and both levels read SIGNOFF PASS with ``lock`` compared:

.. code-block:: text

   lane-signoff: SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-signoff: SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every sign-off figure equals release 1.3's (lane +24.4 ps and top +20.2 ps
of setup at SS, hold +3.2 ps and +7.6 ps at FF, 9.131 mW and 84.730 mW), and
top run 37's final GDS has top run 34's checksum (``503e7b4b...``). The
release 1.3 steps all returned 0.

.. table:: Steps of the rebuild, release 1.3's part

   ==============  ======  =======  ==========================================
   Step            Return  Time s   What ran
   ==============  ======  =======  ==========================================
   lane            0       3,248    ``make lane lane-views``
   lane-signoff    0       1,000    ``signoff run signoff/vrob_lane.toml --record``
   lane-rules      0       3        trunk layers and padding
   lane-cells      0       2        utilization and SLVT share
   lane-scan       0       48       scan shift, lane's final netlist
   lane-picture    0       2        ``runs/lane_layout.png``
   top             0       2,863    ``make top``: flow, ECO, swap pass, final report and GDS
   top-rules       0       27       trunk layers, reserved M7, padding
   top-cells       0       2        utilization and SLVT share
   hold-buffers    0       4        delay cells by class, both levels
   top-picture     0       3        ``runs/top_layout.png``
   top-scan        0       628      scan shift through all 36 chains
   four-state      0       7        four-state reset simulation
   top-signoff     0       3,676    ``signoff run signoff/vrob.toml --record``
   top-flat        0       461      flat timing, skew and insertion
   lane-hold       0       486      hold at the lane inputs, view and flat
   ==============  ======  =======  ==========================================

The head timer steps of that run failed at once (``ht-build``, ``ht-limit``
and ``ht-four-state`` with return 2, 2 and 1, and ``ht-flat``,
``ht-lane-hold`` and ``handoff`` after them), because commit ``7d8e66f``
named the testbench patch before it was committed. They are not part of
this release's evidence.

2. Head timer ECO
=================

The ECO was built in the working checkout's build folder, on a copy of the
rebuild's lane and top, by ``make head-timer`` of commit ``2172abf`` (top
run 40, ``top_r36_head_timer_eco.rst``). Its own checks all passed:

.. code-block:: text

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

Hold at the lane inputs is +15.67 ps flat at FF
(``g_lane[5].u_lane/disp_vstart[16]``), as in release 1.3. The lane's
sign-off was run again in that build folder (SIGNOFF PASS, 28 checks), so
that the ECO's ``levels`` check finds it. The ECO's sign-off passed 29
checks and failed ``levels`` on the design file's lane RTL paths, which
were then corrected. The second full run read SIGNOFF PASS with 30 checks
passed (``top_r36_head_timer_eco.rst``, section 4).

3. Not run
==========

- One ``make signoff`` of the release commit from an empty build folder.
- ``signoff run signoff/vrob_head_timer.toml --release``.
- ``make views`` for version 2.
