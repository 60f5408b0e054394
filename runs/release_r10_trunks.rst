.. ===========================================================================
.. release_r10_trunks.rst  Trunk rule repairs: lane run 26, top run 45
.. ===========================================================================

==============================================================
Trunk rule repairs: lane run 26 and top run 45 (not finished)
==============================================================

1. What changed
===============

- ``98dd0de``: the trunk escape rounds cut apart the windows of two pins
  of one trunk where they meet, and write the tree database only when a
  round leaves fewer trunks with long escapes. On lane run 25's tree
  database (``4_1_cts``) one round left none of its six such trunks,
  ``clknet_leaf_120_vclk`` included; the next two rounds found none and
  wrote nothing, so ``make lane`` no longer routes the lane again.
- ``4734992``: the top's far leaf sink move runs at the tree stage
  (``flow/top/leaf_reach.tcl``), where a leaf buffer left without sinks is
  removed before the trunks are routed. On top run 43's tree database it
  removed ``clkbuf_leaf_27_vclk_regs``. In top run 45 no leaf was emptied.
  The ECO stage keeps a leaf's last sink. ``scripts/head_timer_frozen.py``
  writes the head timer ECO's goals and frozen exceptions from its patch
  report; on run 44's report it gave the committed list.
- ``1f14767`` and ``4a2c025``: touched nets that the top ECO's incremental
  global route leaves without guides get them from a global route of their
  own, on the trunk layers for a trunk. ``scripts/hold_buffers.py`` knows
  the resizer's unnumbered ``split``.

2. Runs
=======

All in one build folder that held lane run 25 and top runs 43 and 44, in
a clone at 8 flow threads a level, by ``make signoff``:

.. table:: make signoff runs

   ===========  ===========  ===================================================
   Commit       Time (UTC)   Result
   ===========  ===========  ===================================================
   ``4734992``  07:23-09:38  lane run 26 (route onwards) SIGNOFF PASS; top run
                             45 built, trunk rule fail: ``vclk`` unrouted; head
                             timer ECO stopped on hold (-21.6 ps); stopped
   ``1f14767``  09:38-10:38  ``vclk`` routed, 42.48 um on M5 (trunk rule fail);
                             top sign-off passed every check it reached;
                             head timer ECO stopped on hold (-21.6 ps); stopped
   ``4a2c025``  10:38-11:00  top ECO with ``vclk`` guides on M6 and M7; its
                             flavour swap pass stopped on hold, -1.42 ps
   ===========  ===========  ===================================================

Lane run 26, sign-off of ``4734992`` and again of ``4a2c025`` (same
database): SIGNOFF PASS, 28 checks, with ``lock`` compared. Setup at SS,
TT, FF +26.8, +95.3, +124.5 ps; hold at SS, TT, FF +36.0, +22.6, +11.5 ps;
26,543 cells at synthesis; 9.23 mW. Own checks: trunk layers pass (231
trunk nets, 0 wires elsewhere), padding, utilization 52.5%, SLVT 0.5%,
scan shift pass.

In top run 45 the ECO stage's clock round put a delay buffer in front of
``lane_clock_root``. The incremental global route then gave the port net
``vclk`` no guides, and the detailed router left it open. With guides on
every layer it ran ``vclk`` 42.48 um on M5. On that database, guides on M6
and M7 alone and a detailed route of ``vclk`` alone gave a database on
which ``scripts/check_yield_rules.py`` passed the trunk rule (115 trunk
nets, 0 wires elsewhere); that database was a scratch copy, not a flow
result.

3. Not done
===========

- The top ECO's flavour swap pass stops on hold at FF: -1.42 ps from
  ``axil_arvalid`` to ``u_config.rresp_error_q`` on the routed
  parasitics. A pass of slower flavours on the cells of such paths was
  written and crashed (signal 11) in ``find_timing_paths`` in that
  session; it is not committed.
- The head timer ECO on top run 45's first database missed hold by
  21.6 ps from ``u_counters.retire_count[9]`` to ``u_config.axil_rdata[9]``
  through its new read data cone: its hold rounds skipped endpoints of
  start cells. The fix is in ``4a2c025`` and has not run, because the top
  never reached a final database at that commit.
- No top sign-off of a final database, no ``--release``, no CI run of
  these commits, and the integration notes' measured tables were not
  written again.
