.. ===========================================================================
.. verification.rst  How Grison-VROB is verified
.. ===========================================================================

==================================
Grison-VROB verification
==================================

1. Design
=========

Grison-VROB is verified against its interface specification
(``interface.rst``) at the block's ports. The specification and a Python
reference model came first, and the ordering and replay rules were
model-checked in Murphi before the commit and restart RTL was written. A
self-checking top-level testbench, written from the specification by an
author other than the RTL's, drives every run. The lane partition has no
bench of its own and is tested where it stands, in all eight copies. The
installed ``signoff`` command judges both levels, and a few short scripts of
the project cover what it does not measure.

2. Testbench
============

``tb/vrob_tb.sv`` drives the block's ports and keeps its own model of every
uop, element, entry and register, built from the specification. It checks
every retire, restart, trim mask, ready output, AXI4-Lite response and
register value in the cycle in which the specification gives it. In every
run it asserts the retire bound of 8 cycles and the restart bound of 13
cycles on every uop, with the origins of interface sections 3.2 and 3.3. The
directed element cases and the register map are read from
``tests/cases/elements.hex`` and ``tests/cases/registers.hex``, which the
reference model writes.

The runs are listed in ``designs/vrob.json`` and ``designs/vrob_lane.json``
and are the same for both levels. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``. The runs are as follows.

.. table:: Testbench runs

   =========================  =====================================================
   Run                        What it checks
   =========================  =====================================================
   ``test=smoke``             register reads, 24 random uops, one faulting uop
                              with exactly one restart, counters and fault status
   ``test=workload``          3,000 cycles of short uops (1 to 6 elements) spread
                              over lanes and ports, then 360 uops with elements in
                              every lane, each on one port. Prints
                              ``FIGURE retire_rate`` (drain rate while four uops
                              are ready at the head), ``full_uop_rate`` and
                              ``retire_latency``, and gives the activity for
                              power
   ``test=faults``            random traffic with faults, late writebacks of
                              removed uops, uops that fault long before they
                              become the head, replays dispatched in the cycle
                              after the restart, at least 30 restarts. Prints
                              ``FIGURE restart_latency``
   ``test=cases``             the reference model's element cases: active masks,
                              restart point R and the eight trim masks of each
   ``test=contracts``         every case of interface section 3.4: ports that
                              meet on one tag, load and store faults in one cycle,
                              a later higher fault index, duplicate slots, a
                              dispatch to a valid tag, writebacks to tags that are
                              not valid, writebacks to removed uops including those
                              dispatched in the last cycle before a restart,
                              writebacks in the first allowed cycle, dispatch
                              offered through a restart, tag wrap, a write and a
                              read of one register at one edge, a clearing write
                              against a new event
   ``test=resets``            each reset alone, in mid-traffic at several phases,
                              while a restart is due, and overlapping either way.
                              The first dispatch and writeback at edge 4 after
                              the release, configuration kept through a tracking
                              reset, no error bit and no repeated counter clear
                              from either reset
   ``test=axi``               reset value of every address, writes of ones and
                              zeros, byte strobes, address and data in either
                              order, held responses, every ``RETIRE_LIMIT`` value,
                              counter clear in mid-traffic, unmapped addresses
   ``test=backlog``           a backlog of 16 and of every entry behind a slow
                              head, and backlogs under ``RETIRE_LIMIT`` 2 and 3
   ``test=reuse``             every row of every status memory filled with ones
                              and then reused by faulting uops with one lane
                              completing last, tags dispatched again in the cycle
                              after they retire, removed tags dispatched again
   ``test=entries``           retire at every slot position under every retire
                              count, a fault sweep over all 128 tags, writeback
                              probes to retired entries of every tag
   ``test=random +seed=1``    random profiles with limit changes, counter clears,
   ``test=random +seed=2``    writeback probes, resets of either domain and
                              duplicate slots
   =========================  =====================================================

The testbench covers the design review's findings and the model-checking
counterexamples as ``design_review.rst`` and ``model_checking.rst`` name
them. Finding F1 of the model is the ``contracts`` case of writebacks to
uops dispatched in the last cycle before a restart.

3. Reference model
==================

``model/vrob_model.py`` holds the element mapping, active counts, restart
point and trim rule, the commit behaviour and the register map as the
specification gives them. It is run as follows.

.. table:: Reference model commands

   ==================================================  ===================================
   Command                                             Result
   ==================================================  ===================================
   ``python3 model/vrob_model.py --selftest``          checks the model on hand-worked
                                                       examples (element 0 and 511, ties,
                                                       empty and over-long ranges)
   ``python3 model/vrob_model.py --write-cases``       writes ``tests/cases/*.hex``
   ``python3 model/vrob_model.py --check-cases``       fails when the committed cases
                                                       differ from the model
   ==================================================  ===================================

4. Protocol models
==================

``make model`` runs the two Murphi models with Rumur, and fails on an error,
on a cover point that is never reached and on a run longer than 300 s.
``model_checking.rst`` gives their scope, what they leave out, their results
and how the RTL's pipeline differs from the one that the pipeline model
checks.

5. Project scripts
==================

The project's own scripts cover the checks that ``signoff`` does not make.
Each prints one verdict line and exits non-zero on a miss, and each was seen
to fail once on a bad input. They are as follows.

.. table:: Project scripts

   ================================  =========================================  ======================
   Script                            Check                                      Runs from
   ================================  =========================================  ======================
   ``scripts/four_state.sh``         Icarus simulation of the RTL with every    ``make four-state``,
                                     flop unknown at start. No control output   CI
                                     (43 handshake and valid bits) is unknown
                                     from edge 0 of the first release, and the
                                     ready outputs are low from the second
                                     ``vclk`` edge after ``vrst_n`` falls
   ``scripts/scan_shift.sh``         shift simulation of the stitched lane and  ``make scan-shift``
                                     top netlists through every chain, with
                                     the chains traced by
                                     ``scripts/scan_chains.py``
   ``scripts/check_floorplan.py``    the lane's placed database against its     ``make
                                     floorplan and scan targets: utilisation,   check-floorplan``, CI
                                     keep-outs, pin sides and order, macro
                                     orientation, routing layers, clock pin
                                     layer, chain count and balance
   ``scripts/check_yield_rules.py``  the three yield rules on a final           ``make top-checks``
                                     database: clock trunk nets on their
                                     layers, no shape on reserved M7 tracks,
                                     padding of every pin-dense instance
   ``scripts/check_cells.py``        utilisation and the SLVT share of cells    ``make top-checks``
   ``scripts/flat_timing.tcl``       flat setup and hold over both levels with  ``make top-checks``
                                     each lane's own netlist and parasitics,
                                     skew within 100 ps and insertion delay
                                     within 600 ps on ``vclk`` and 710 ps on
                                     ``cfg_clk``, at SS, TT and FF
   ================================  =========================================  ======================

6. Sign-off
===========

``signoff`` is configured by ``signoff/vrob.toml`` for the top and
``signoff/vrob_lane.toml`` for the lane partition. Each includes its locked
limits (``signoff/vrob.limits.toml``, ``signoff/vrob_lane.limits.toml``),
and the top also includes the supply feed points in
``signoff/vrob_power.toml``. The configurations name the design files, the
functional and shift modes with their constraints, the project's model of
the status memory, the scan ports that appear only after synthesis, the two
asynchronous resets and the port budgets. The top takes the lane as a
hardened block with its LEF, GDS and three Liberty views, and the lane's
run must pass before the top's is judged.

The command checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock domain crossings, timing in both modes at every corner,
slew, capacitance and fanout, placement and routing, the power grid and
static IR drop, DRC and LVS. The locked limits add the retire rate of at
least 4, the retire latency of at most 8 and the restart latency of at most
13, read from the testbench's figures. Continuous integration runs
``signoff run signoff/vrob.toml --only lock,design,bench,coverage,mutants``
(``make test``), ``signoff run --early`` on the lane's placed database and
on the top's synthesised netlist, the four-state script and the floorplan
check.

7. State
========

The following table gives what has been run on the current RTL and what has
not.

.. table:: Verification runs

   ====================================  ===========================================
   Item                                  State
   ====================================  ===========================================
   reference model self-test and cases   run, 65 checks pass, committed cases match
   ``make model``                        run on the final models, no error, every
                                         cover point reached (``model_checking.rst``)
   testbench, 12 runs on RTL             run, all 12 pass (section 7.1)
   four-state script                     run, 43 control bits, 5,645 samples, PASS
   scan shift                            run on the lane's placed netlist (four
                                         chains of 1,037 and 1,038 flops, PASS) and
                                         on a top netlist built on a scratch lane
                                         abstract. Not run on final netlists
   floorplan check                       runs in CI on the lane's global placement
   coverage and mutants                  run, 100% of 524 lines and 157 branches,
                                         26 of 30 and 15 of 20 mutants caught,
                                         nine survivors open (section 7.2)
   ``signoff --early``                   lane: passes on its placed database
                                         (lane run 06). Top: passes on its
                                         synthesised netlist with early lane views
   netlist simulation, equivalence,      not run, no routed database of either level
   timing, layout, IR drop, DRC, LVS
   yield rule, cell and flat timing      not run, no final database
   scripts
   power and macro power                 not run, figures in ``specification.rst`` section 5
                                         are estimates
   ====================================  ===========================================

7.1 Testbench results
---------------------

The twelve runs were made on the current RTL with
``signoff run signoff/vrob.toml --only lock,design,bench``, and all pass. The figures are the worst over each run, in cycles,
and the rate in uops per cycle.

.. table:: Testbench results on RTL

   ========================  =======  ========  ========  ========
   Run                       Result   Retire    Retire    Restart
                                      latency   rate      latency
   ========================  =======  ========  ========  ========
   ``test=smoke``            PASS     6                   11
   ``test=workload``         PASS     6         4.00
   ``test=faults``           PASS     6         4.00      12
   ``test=cases``            PASS     7                   12
   ``test=contracts``        PASS     7                   11
   ``test=resets``           PASS     7
   ``test=axi``              PASS     7
   ``test=backlog``          PASS     6         4.00
   ``test=reuse``            PASS     6         4.00      12
   ``test=entries``          PASS     6         4.00      12
   ``test=random +seed=1``   PASS     6         4.00      12
   ``test=random +seed=2``   PASS     7                   12
   ========================  =======  ========  ========  ========

The workload run retires 4.00 uops per cycle while four are ready at the
head, and 3.00 per cycle for uops with elements in every lane, the port
limit of interface section 3.2. The worst restart latency of 12 is the
head-move path of ``specification.rst`` section 4.4.

``test=resets`` failed on an earlier revision, reading ERROR_STATUS as 0x1
where a tracking reset must set no error bit. The configuration side's
masked view of the tracking reset began one edge after the event counts
were cleared, so the clearing itself looked like an event. The mask now
starts with the first reset stage, and the run passes.

A run with ``+test=random +seed=3``, which is not in the list, fails the
retire bound. Its trace shows the testbench's driver holding one cycle's
dispatch and writeback values for two edges, which the block takes as two
transfers and counts twice in lane 3. This is a testbench defect and is
open.

7.2 Surviving mutants
---------------------

The mutant check passes both bars, but these mutants survive and still need
a better test. Each is in the lane's entry arrays or head select.

.. table:: Surviving mutants

   ====  ===============================  =====================================
   No.   Place                            Change
   ====  ===============================  =====================================
   0     ``vrob_lane_entries.sv`` 177     ``fault_valid_base`` stuck at 1 in the
                                          first-fault compare, entry 81, lane 2
   21    ``vrob_lane_entries.sv`` 99      bit 1 of the retire-count constant
                                          inverted, lane 6
   26    ``vrob_lane_entries.sv`` 181     row-written bit 1 stuck at 1 after a
                                          dispatch, entry 67, lane 6
   29    ``vrob_lane_head.sv`` 60         entry 25 valid stuck at 1 in the head
                                          select, lane 4
   90    ``vrob_lane_entries.sv`` 99      bit 0 of the retire-count constant
                                          inverted, lane 5
   94    ``vrob_lane_entries.sv`` 182     retire ignored for entry 113, lane 3
   98    ``vrob_lane_entries.sv`` 199     entry 38 valid stuck at 1, lane 6
   104   ``vrob_lane_entries.sv`` 177     ``fault_valid_base`` stuck at 0 in the
                                          first-fault compare, entry 68, lane 6
   107   ``vrob_lane_entries.sv`` 184     flush ignored for entry 48, lane 2
   ====  ===============================  =====================================

Most need a test that sends a writeback to a retired or flushed tag in each
lane and entry and checks WRITEBACK_ERROR, and a retire of two or three uops
at once whose tags are then written back.
