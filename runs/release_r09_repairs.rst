.. ===========================================================================
.. release_r09_repairs.rst  Both levels rebuilt after the reset repairs
.. ===========================================================================

===================================================================
Lane run 25, top run 43 and the head timer ECO on it, top run 44
===================================================================

1. The build
============

The RTL repairs of ``rtl_r01_reset_repairs.rst`` change both levels, so
both were laid out again in one build folder under ``/var/cache``, empty at
the start, in a clone beside the working checkout. Each stage ran on the
commit that then held its inputs, at 8 flow threads a level.

.. table:: Stages of the build

   ============================  ===========  =============  ===========================================
   Stage                         Commit       Time (UTC)     Result
   ============================  ===========  =============  ===========================================
   ``make lane lane-views``      ``684033b``  01:47 - 02:46  lane run 25: flow to GDS, its ECO stage and
                                                             views
   ``make top``                  ``beeffec``  02:46 - 03:37  top run 43: flow to GDS, ECO and swap pass
   ``make head-timer-synth``     ``ecb0710``  03:17 - 03:25  patched copy and its synthesis
   ``make head-timer``           ``ecb0710``  03:38 - 04:08  top run 44: the head timer ECO on top run 43
   ============================  ===========  =============  ===========================================

The lane's and the top's source files did not change after the stage that
used them. The testbench changed after the ECO's copy was made
(``09523f8``), so the copy was made again at ``fd8053a`` before the ECO's
sign-off. Its RTL is the same, so the ECO's synthesis was not run again.

2. The make signoff that was stopped
====================================

``make signoff`` of ``fd8053a`` was started in the same clone at 04:39 and
stopped at 05:06 in its first step. ``make lane`` runs three trunk escape
rounds on the tree database at every call. Lane run 25 has one escape that
no round shortens (section 4), so each round wrote the database again, the
router saw a newer tree database, and the lane's route ran again from
there. Everything after it, the top included, would have been built again,
which did not fit in the session. The route that ran came out with the same
escape. Lane run 25's database after its ECO stage and its views were not
touched. Each configuration was then signed off in a run of its own, with
``--record``, on the databases of section 1.

3. Sign-off
===========

.. code-block:: text

   vrob_lane:        SIGNOFF PASS vrob_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   vrob:             SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   vrob_head_timer:  SIGNOFF PASS vrob_head_timer: 30 passed; not applicable: antenna, rebuilt, faults, record

The first sign-off of lane run 25 failed the shift mode's output setup from
``lane_reset`` to ``wb_arith_ready`` (-277 ps at SS, 3 endpoints), because
the 5 ns budgets at both ends of that new path took the whole 10 ns period.
Commit ``ecb0710`` gives ``lane_reset`` a shift-mode budget of 4 ns, which
is read by sign-off alone. The lane's run above is on that commit. The first
runs of the two tops failed only ``levels``, which read that failed lane
run, and were run again after it.

The figures against release 1.4's runs are as follows.

.. table:: Sign-off figures, release 1.4 and this build

   ==============================  ====================  ====================  ====================
   Figure                          Lane run 24 / 25      Top run 41 / 43       Top run 42 / 44
   ==============================  ====================  ====================  ====================
   setup at SS, TT, FF (ps)        +24.4 / +22.5,        +20.2 / +25.9,        +21.4 / +23.3,
                                   +167.2 / +72.5,       +207.6 / +198.3,      +201.4 / +198.3,
                                   +216.8 / +102.1       +262.8 / +277.8       +264.0 / +275.9
   hold at FF (ps)                 +3.2 / +9.2           +7.6 / +7.4           +6.0 / +9.3
   cells at synthesis              26,346 / 26,543       16,168 / 16,209       16,597 / 16,474
   power at the workload (mW)      9.13 / 9.23           84.73 / 85.44         84.79 / 85.50
   IR drop, VDD (%)                0.24 / 0.25           0.52 / 0.58           0.52 / 0.58
   delay cells                     1,002 / 991           1,429 / 1,713         1,450 / 1,749
   ==============================  ====================  ====================  ====================

The lane's setup at TT and FF falls by 95 and 115 ps: its worst path there
is now the new one from ``lane_reset`` to the ready outputs, whose slack
is the 262 ps that its budgets leave less its delay, which shrinks less
with the corner than the period's other paths do. The top's sign-off counts
the spine register that drives ``lane_reset`` as a port register of the
ready outputs (39.1 ps from the mean at SS, within 62.5 ps). The ECO's
goals read 478 cells added (at most 690), 0 start cells moved (56 swept
cells removed) and 811 nets rerouted (at most 898), with 176 held nets
among them whose M1 or M2 wires cross a new cell.

4. Own checks
=============

.. table:: Own checks on the databases of section 1

   ==================  ======  ==================================================
   Check               Result  Figure
   ==================  ======  ==================================================
   lane-rules          fail    trunk layers: 1 wire off M5 and M6; padding passes
   lane-cells          pass    utilization 52.4%, SLVT 0.4%
   lane-scan           pass    4 chains
   top-rules           fail    trunk layers: 1 net unrouted; padding, reserved
                               M7 and clock pin clearance (0.260 um) pass
   top-cells           pass    utilization 6.3%, SLVT 0.7%
   hold-buffers        pass    9,641 delay cells over the block
   top-scan            pass    36 chains
   top-flat            pass    setup +22.5 ps and hold +27.2 ps at SS, hold
                               +7.4 ps at FF, skew 71.2 ps, insertion 537.8 ps
   lane-hold           pass    flat hold at the lane inputs +12.34 ps at FF
   four-state          pass    43 control bits
   reset-reach         pass    both tops and the lane
   ht-rules            fail    as top-rules
   ht-cells            pass    utilization 6.4%, SLVT 0.7%
   ht-holdbufs         pass    9,677 delay cells over the block
   ht-scan             pass    36 chains
   ht-flat             pass    setup +22.5 ps and hold +26.9 ps at SS, hold
                               +9.3 ps at FF, skew 71.2 ps
   ht-lane-hold        pass    +12.34 ps at FF
   ht-limit            pass    n = 15, 1,396 s
   ht-limit-bad        pass    the copy one count late fails
   ht-four-state       pass
   ==================  ======  ==================================================

The trunk layer rule fails at both levels, each on one net.

- Lane: ``clknet_leaf_120_vclk`` has a 1.31 um M2 escape at (34.42, 77.53)
  um, where its leaf buffer stands beside the clock gate copies of entries
  104 and 110. The rule allows 1 um. Three trunk escape rounds in the flow
  and three more in the stopped run left it as it was.
- Top: ``clknet_leaf_27_vclk_regs`` has no wire. Its leaf buffer is on the
  tree, but the top ECO stage's leaf reach move (``flow/top/eco.tcl``) took
  both its sinks, about 60 um away, to nearer leaf buffers, and left the
  buffer with no load. The check counts the net as unrouted. The ECO top
  inherits it.

``make handoff-release LANE_RUN="lane run 25" TOP_RUN="top run 43"`` then
wrote the hand-off views of lane run 25 and top run 44 (69 files, every
stand-alone SDC within 0.06 ps of the committed one). Its top reports give
the trunk layer miss.

5. Not done
===========

- One ``make signoff`` of this commit, and ``--release`` runs.
- The trunk escape and the empty leaf buffer were not repaired. Both need
  a flow change and new runs of the lane, the top and the ECO.
- The integration notes' measured tables still give release 1.4's runs
  (lane run 22, top runs 34, 37 and 40).
