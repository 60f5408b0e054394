.. ===========================================================================
.. top_r28_eco_round2.rst  A second top ECO round on extracted parasitics
.. ===========================================================================

==================================================
Top run 28: second ECO round
==================================================

1. Cause
========

In top runs 26 and 27 (``top_r26_leaf_reach.rst``) the ECO's setup pass
ended at +25 and +40 ps on the base's parasitics, and its reroute of the
nets of every new or resized cell left setup at SS at +5.0 and +6.0 ps in
sign-off. The reroute lengthened the data path of
``u_commit/window_q[0][2] -> u_commit/entry_eligible_q[67]`` by 7.9 ps;
the largest single term was the output net of ``u_commit/_09024_`` (a
NAND3), 7.2 ps slower than in run 25. A repair on the parasitics from
before the reroute cannot see that.

2. Change
=========

Commit ``5017b8f`` splits the top's ECO into two rounds:

- Round 1 (``flow/top/eco.tcl``) is the ECO as before: it ends with its
  legalisation and reroute and writes ``6_eco_round1``.
- Round 2 (``flow/top/eco_round2.tcl``) runs in a session of its own. It
  extracts round 1's routed database with OpenRCX, as the flow's final
  report does, repairs setup with a 20 ps margin and hold with the flow's
  10 ps margin, each within 2% of buffers, and reroutes only the nets of
  what it changed. It then places fill and writes ``6_1_fill`` of the
  ``eco`` variant, from which the final report and GDS steps run.
- The legalisation and reroute are one procedure for both rounds
  (``flow/top/eco_procs.tcl``).

Round 2 does not run ``repair_design``. In a first trial it did, and the
resizer stopped on RSZ-0074 (a net without a complete global route) on
``net8296``, a net that round 1's own ``repair_design`` had made. A second
round in the same session as the first stopped on the same error, which is
why round 2 has a session of its own. Slew and load are repaired in round
1, and sign-off's ``electrical`` check judges the result.

3. Trial on top run 25's base
=============================

Top run 28 is run 25's routed base (rebuild of commit ``727d9b5``) through
both rounds, at 6 flow threads. Round 1 was unchanged: 436 hold buffers and
1,129 nets rerouted. The figures read from the round 2 log:

.. code-block:: text

   round 1, routed and extracted (OpenRCX):  setup WNS +4.96 ps   hold WNS +7.65 ps
   round 2 setup repair (20 ps margin):      setup WNS +20.19 ps  (2 VT swaps, 1 pin swap)
   round 2 hold repair (10 ps margin):       37 hold buffers, at wb_store_mask lane inputs

Round 1's extracted +4.96 ps agrees with sign-off's +5.0 ps for the same
database in top run 26, so the round 2 repair works on the parasitics that
sign-off sees. The machine that ran the trial was shut down during round
2's reroute (without ``repair_design``), so the trial has no routed result
and no sign-off figure. The routed result of both rounds is judged in the
clean rebuild of commit ``5017b8f`` (``release_r05_rebuild.rst``).
