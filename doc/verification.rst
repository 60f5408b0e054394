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
reference model writes. The entry count is ``vrob_pkg::UOP_ENTRIES``, so the
testbench follows the RTL's package at any count from 96 to 128.

One cycle engine samples the outputs and drives the inputs at the falling
edge of ``vclk``. It is started by a signal of the clock process and not by
the falling edge itself, because Verilator skips a process on the falling
edge in a time step in which a test resumes from a delay at that edge. The
engine also fails the run if it ever sees an edge twice or misses one.

2.1 Rules on the testbench's own source
---------------------------------------

The testbench plays the core, so its own stimulus is held to the core's side
of the interface specification. A breach is reported as a ``source:`` error
and fails the run, so that no pass rests on traffic that the specification
forbids. The checks are as follows.

.. table:: Source checks

   ==========================  ================================================
   Rule (interface section)    Check at the ports
   ==========================  ================================================
   Dispatch hold (3.3)         An offer that is not accepted is presented again
                               in the next cycle with the same ``disp_valid``
                               and the same fields in every valid slot. The
                               cycle after ``restart_valid`` and a tracking
                               reset are exempt.
   Tag dispatched again (3.3)  No writeback of an attempt older than the tag's
                               latest dispatch is presented at or after that
                               dispatch edge.
   Faulting element (2.3)      A load or store writeback with its fault bit
                               high never has the faulting element's mask bit
                               set. The directed case of section 2.3 that
                               sets the bit on purpose is exempt.
   Reported elements (3.2)     Every mask bit of a writeback transfer is an
                               element in ``[vstart, vl)`` of its attempt that
                               was not reported before, on any port. When a uop
                               retires, every one of its active elements has
                               been reported exactly once.
   ==========================  ================================================

The testbench's own model, like the lane, never counts the faulting
element of a load or store writeback, so the exempt case is judged against
the specification.

The source holds a dispatch offer while ``disp_ready`` is low and withdraws
it in the cycle after ``restart_valid``, then offers the faulting uop's tag.
Writebacks of a removed attempt are sent, if at all, before its tag is
dispatched again.

2.2 Runs
--------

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
                              after the restart, at least 30 restarts. A removed
                              tag dispatched again after a late writeback of its
                              slow load (section 2.3). Prints
                              ``FIGURE restart_latency``
   ``test=cases``             the reference model's element cases: active masks,
                              restart point R and the eight trim masks of each.
                              A fault below a stale restart point, with the
                              faulting element's mask bit clear and with it
                              set (section 2.3). A restart due from two cycles
                              before to two cycles after an assertion of
                              ``vrst_n``, with R in every lane
   ``test=contracts``         every case of interface section 3.4: ports that
                              meet on one tag, load and store faults in one cycle,
                              a later higher fault index, duplicate slots, a
                              dispatch to a valid tag, writebacks to tags that are
                              not valid, writebacks to removed uops including those
                              dispatched in the last cycle before a restart,
                              writebacks in the first allowed cycle, tag wrap, a
                              write and a read of one register at one edge, a
                              clearing write against a new event. Dispatch held
                              through a restart, masked-off and tail elements
                              reported apart, and every tag at or above
                              ``UOP_ENTRIES`` on the dispatch port and on every
                              writeback port (section 2.3)
   ``test=resets``            each reset alone, in mid-traffic at several phases,
                              while a restart is due, and overlapping either way.
                              Dispatches and writebacks offered on every port
                              through the first cycles of a tracking reset, with
                              ``vrst_n`` falling at four phases of the cycle.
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
                              completing last, first while other tags are
                              written back (section 2.3), tags dispatched again
                              in the cycle after they retire, removed tags
                              dispatched again
   ``test=entries``           one to four uops retired at once with younger uops
                              still pending, then written back in every lane. A
                              first-fault sweep over every tag and lane, and a
                              writeback to every retired tag in every lane.
                              Groups of four and of three retired at every head
                              position (section 2.3). A writeback on every port
                              and lane in the cycle after ``retire_valid``, and
                              one a cycle later
   ``test=random +seed=1``    random profiles with limit changes, counter clears,
   ``test=random +seed=2``    writeback probes, resets of either domain and
                              duplicate slots
   =========================  =====================================================

2.3 Directed cases
------------------

The directed cases below test rules of interface sections 3.2 and 3.3 that
random traffic reaches only by chance. The element numbers are those of the
tests.

.. table:: Directed cases

   =====================  ==========  ==========================================
   Case                   Run         Stimulus and expected outcome
   =====================  ==========  ==========================================
   Tag dispatched again   faults      A load uop (vstart 0, vl 32) at the head
   after a slow load                  faults at element 20 while element 28 is
                                      held back. Element 28 of the removed
                                      attempt is delivered 1 to 4 cycles after
                                      ``restart_valid``, and the tag is
                                      dispatched again 1 or 2 cycles later with
                                      vstart 20. The uop retires only after
                                      elements 20 to 31 of the new attempt
                                      complete. In half the rounds element 20
                                      faults again first and restarts at 20.
                                      Eight rounds.
   Fault below a stale    cases       A head uop (vstart 0, vl 40) faults at
   restart point                      element 20, and every element below 20
                                      completes except element 10, which then
                                      faults with its mask bit clear. The fault
                                      at 10 is swept from 8 cycles before to 8
                                      cycles after the fault at 20, and from 8
                                      cycles before to 8 cycles after the last
                                      other completion below 20. The restart
                                      must name element 10 with its trim masks.
                                      34 rounds.
   Faults with their own  cases       The same uop and sweep, but both faults
   mask bit set                       set their own mask bit, against interface
                                      section 2.3. Element 20 faults in a
                                      writeback that also reports elements 4,
                                      12, 28 and 36, and element 10 in one that
                                      also reports elements 26 and 34, so that
                                      a lane that counted the faulting element
                                      would complete the window below 20. One
                                      fault is a load and the other a store,
                                      swapped in every other round. The
                                      restart must name element 10 with its
                                      trim masks, and the uop must not retire.
                                      34 rounds.
   Dispatch held through  contracts   The head faults with five younger uops in
   a restart                          flight. From the cycle in which
                                      ``disp_ready`` falls, the next one to four
                                      uops are offered, with and without holes,
                                      and held until the cycle after
                                      ``restart_valid``. No offer is accepted in
                                      cycles t - 1 and t, the replay from the
                                      faulting tag retires, and DISPATCH_ERROR
                                      stays clear.
   Masked-off and tail    contracts   vstart 0 and vl 8, with elements 4 to 7
   elements                           reported later and on another port than
                                      elements 0 to 3, the same with the masked
                                      elements first, and vstart 5 and vl 61
                                      with odd groups of eight and the tail from
                                      element 56 each on a port of their own.
                                      Every uop retires.
   Tags at or above       contracts   Every tag from ``UOP_ENTRIES`` to 127 is
   ``UOP_ENTRIES``                    dispatched alone in a rotating slot and
                                      written back on each of the three ports.
                                      Each transfer is dropped and sets
                                      TAG_ERROR, which is read and cleared
                                      before the next. At 128 entries there is
                                      no such tag and the run prints a note.
   Stale rows and         reuse       After every row of every status memory
   writebacks to other                has been filled with ones, each tag in
   tags                               turn faults at index 63 of lane L in a
                                      load or store writeback that also
                                      completes the rest of lane L, which a
                                      lane that cleared any bit but the
                                      faulting one would never complete. Every
                                      other lane but one completes at once.
                                      Two tags that are not valid, one in the
                                      same group of 16 tags and one with the
                                      same low four bits, are then written
                                      back on every port of the held lane,
                                      whose rows still hold the ones. The held
                                      lane completes 21 cycles after the
                                      fault. The restart must wait for it and
                                      name element 504 + L. Lane L, the
                                      fault's port and the held lane rotate,
                                      so that the first 16 tags fault on every
                                      lane and memory port.
   Retire groups with     entries     One to four uops become ready together
   pending followers                  behind a slow head while younger uops are
                                      still pending. The group retires in one
                                      cycle, the pending uops retire later, and
                                      a writeback to each retired tag in every
                                      lane sets WRITEBACK_ERROR.
   First fault and stale  entries     Each tag takes eight faulting uops in
   rows of every entry                turn, one for each lane. Each reports an
                                      index above its low index, then the low
                                      index, then a higher one in the same
                                      lane, and one above the low index in the
                                      next lane, so that the next uop's first
                                      report there is not below the index that
                                      the entry holds. From the second uop on,
                                      the window below R holds an element that
                                      the uop before completed in the same row,
                                      and it is written back 12 cycles after
                                      the fault. The restart must name the low
                                      index and wait for that element. The low
                                      index steps with the tag, so that in
                                      every lane the window starts and ends at
                                      every index below 62. The tag is then
                                      retired and written back in every lane
                                      while the next tag is swept.
   Retire groups at       entries     Four laps of groups of four, each lap
   every head position                started one tag later, so that every tag
                                      retires once at each position of a group.
                                      Each group's head is completed last, and
                                      the group must retire in one cycle with
                                      the next group's head pending behind it.
                                      After each lap the third and fourth uop of
                                      every group are written back in every
                                      lane. Each writeback falls on a
                                      ``cfg_clk`` edge and must set
                                      WRITEBACK_ERROR for the read 6 edges
                                      later (interface section 4.3). Then 112
                                      groups of three in one stream, which
                                      start at every tag once.
   =====================  ==========  ==========================================

The testbench covers the design review's findings and the model-checking
counterexamples as the design review table and the model-checking record
name them. Finding F1 of the model is the ``contracts`` case of writebacks
to uops dispatched in the last cycle before a restart.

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
                                                       empty and over-long ranges, a
                                                       fault's own mask bit)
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
                                     from edge 0 of the first release, and no
                                     ready output is unknown from the second
                                     ``vclk`` edge after ``vrst_n`` falls.
                                     ``test=resets`` checks that they are low
                                     from the cycle after the second ``vclk``
                                     edge after ``vrst_n`` falls.
   ``scripts/reset_reach.py``        every flop whose next state depends on a   ``make reset-reach``,
                                     reset synchroniser's output, traced in     CI
                                     the elaborated RTL of both tops and of
                                     the lane (``lane_reset`` taken as
                                     asynchronous), must be forced to a
                                     constant by the asserted reset, judged on
                                     4,096 random values of every other input,
                                     and a synchroniser's output may reach
                                     the next state of one flop or black box
                                     input bit beside the synchroniser's own
                                     flops, no more. ``make reset-reach-bad``
                                     (CI) runs it on a copy whose
                                     synchronisers set both stages
                                     asynchronously and passes only when it
                                     fails there with 103 such bits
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
   reference model self-test and cases   run, 70 checks pass, committed cases match
   ``make model``                        run on the final models, no error, every
                                         cover point reached (``model_checking.rst``)
   testbench, 12 runs on RTL             run at 112 entries, all 12 pass (section
                                         7.1)
   four-state script                     run, 43 control bits, 5,645 samples, PASS
   scan shift                            run on the final netlists of lane run
                                         22 (four chains) and top run 34 (all 36
                                         chains), PASS
   floorplan check                       runs in CI on the lane's global placement
   coverage and mutants                  run at 112 entries for both levels
                                         (section 7.2). Top: 100% of 546 lines
                                         and 159 branches, 28 of 30 and 19 of 20
                                         mutants caught. Lane: 100% of 219 lines
                                         and 46 branches, 30 of 30 and 19 of 20
                                         caught. The four survivors cannot be
                                         shown at the ports
   ``signoff --early``                   lane: passes on its placed database
                                         (lane run 06). Top: passes on its
                                         synthesised netlist with early lane views
   netlist simulation, equivalence,      run by ``signoff`` on lane run 22 and top
   timing, layout, IR drop, DRC, LVS     run 34 (``runs/release_r06_rebuild.rst``),
                                         SIGNOFF PASS at both levels and with
                                         ``--release``
   yield rule, cell and flat timing      run on lane run 22 and top run 34, every
   scripts                               rule and corner passes, the top's clock
                                         trunks included
   power and macro power                 run by ``signoff`` (lane 9.13 mW, top
                                         84.73 mW at the workload, run 34)
   ====================================  ===========================================

Every row was run on the current RTL.

7.1 Testbench results
---------------------

The twelve runs were made on the RTL at 112 entries in the top's sign-off of
top run 43 (``signoff run signoff/vrob.toml --record``, on commit
``fd8053a``), and all pass. The latencies are the
worst over each run, in cycles, and the rate is in uops per cycle.

.. table:: Testbench results on RTL, 112 entries

   ========================  =======  ======  ========  ========  ========
   Run                       Result   Cycles  Retire    Retire    Restart
                                              latency   rate      latency
   ========================  =======  ======  ========  ========  ========
   ``test=workload``         PASS     3,173   6         4.00
   ``test=faults``           PASS     3,967   6         4.00      12
   ``test=smoke``            PASS     122     6                   11
   ``test=cases``            PASS     7,420   7                   12
   ``test=contracts``        PASS     2,286   7                   11
   ``test=resets``           PASS     2,680   7                   12
   ``test=axi``              PASS     3,916   7
   ``test=backlog``          PASS     1,128   6         4.00
   ``test=reuse``            PASS     13,104  7         4.00      12
   ``test=entries``          PASS     36,796  7         4.00      12
   ``test=random +seed=1``   PASS     3,038   6         4.00      12
   ``test=random +seed=2``   PASS     3,334   7                   12
   ========================  =======  ======  ========  ========  ========

The workload run retires 4.00 uops per cycle while four are ready at the
head, and 3.00 per cycle for uops with elements in every lane, the port
limit of interface section 3.2. The worst restart latency of 12 is the
head-move path of the design specification, section 4.4. Every directed
case of section 2.3 passes, and no ``source:`` check fires.

The retire groups at every head position add 12,956 cycles to
``test=entries``, almost all of them in the 1,792 writebacks to retired
tags. The cases of faults with their own mask bit set add 1,055 cycles to
``test=cases``, and the stale rows against writebacks to other tags add
3,741 cycles to ``test=reuse``. The machine ran other jobs throughout, so
the simulation time that ``signoff`` reports for the twelve runs together
varied from run to run, as the following table shows.

.. table:: Simulation time of the twelve runs, 2026-12-20

   ==============  ==========  ========  ==============================================
   Run             Testbench   Time (s)  Command
   ==============  ==========  ========  ==============================================
   bench           before      24.8      ``signoff run signoff/vrob.toml --only
                                         design,bench -j 4``
   top function    current     21.1      ``signoff run signoff/vrob.toml --only
                                         design,bench,coverage,mutants -j 4``
   lane function   current     30.3      ``signoff run signoff/vrob_lane.toml --only
                                         design,bench,coverage,mutants -j 4``
   bench           current     28.6      ``signoff run signoff/vrob.toml --only
                                         design,bench -j 4``
   ==============  ==========  ========  ==============================================

Run one after the other on the same loaded machine, the bench binaries of
the first and the last of these runs used 18.3 s and 19.9 s of CPU time for
the twelve runs. The new cases add
0.3 s to ``test=cases``, 1.1 s to ``test=reuse`` and 0.6 s to
``test=entries``.

The lane's configuration runs the same twelve runs through the top, in the
lane function run of 2026-12-20, ``signoff run signoff/vrob_lane.toml
--only design,bench,coverage,mutants -j 4``, and all pass.

Coverage was measured in the same two runs. The top's runs reach 100% of
546 lines and of 159 branches, and the lane's reach 100% of 219 lines and
of 46 branches.

The testbench was also built on scratch copies of the RTL with
``UOP_ENTRIES`` at 96 and at 128, with the ENTRIES field of the register
cases changed to match, and all twelve runs pass at both counts. At 128 the
``contracts`` run prints that it has no tag at or above ``UOP_ENTRIES``.
This was not repeated with the retire groups of section 2.3, nor with the
cases added to ``test=cases``, ``test=reuse`` and ``test=entries`` since. At
96 entries the stream of groups of three would start at only a third of the
tags, because 3 divides 96.

Each source check of section 2.1 was seen to fire on a scratch copy of the
testbench that breaks its own rule: an old attempt's writeback at the
dispatch edge, a fault with its own mask bit set, an offer rebuilt while
``disp_ready`` is low, and an element reported twice. A masked-off element
that is never reported leaves its uop unretired, and the run fails on the
case watchdog. With the exemption of section 2.1 in place, the fault check
was seen to fire again on a scratch copy of the testbench whose directed
case does not mark its writebacks as exempt. ``test=cases`` then fails at
cycle 4,816 with the following line.

.. code-block:: text

   ERROR cases cycle 4816: source: fault at element 10 of tag 1 with its own mask bit set

``test=resets`` failed on an earlier revision, reading ERROR_STATUS as 0x1
where a tracking reset must set no error bit. The configuration side's
masked view of the tracking reset began one edge after the event counts
were cleared, so the clearing itself looked like an event. The mask now
starts with the first reset stage, and the run passes.

7.1.1 Seeds outside the list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=random +seed=3``, which is not in the list, failed the retire bound
on the earlier testbench. Its trace showed the driver's dispatch and
writeback values of edge 2351 held for edge 2352 as well, so the block took
them as two transfers and counted a lane 3 writeback twice. A configuration
reset pulse of that run was released exactly half a period after a rising
edge, on the falling edge. In such a time step Verilator did not run the
testbench's ``always @(negedge vclk)`` process, which drives the inputs, and
a small stand-alone model shows the same. The cycle engine now runs on a
signal that the clock process toggles, which is not skipped, and it fails
the run if it ever sees an edge out of turn.

Seeds 3 to 8 were each run once, outside the list, with the bench binary of
run r3 (``bench +verilator+seed+1 +test=random +seed=N +period_ns=1.25``).
The fixed engine alone was also run on a scratch copy at 128 entries, which
is where seed 3 failed before.

.. table:: Random seeds outside the list

   ======  ===============  ===============  =======  =========
   Seed    r3, 112 entries  Engine fix only  Retire   Restart
                            at 128 entries   latency  latency
   ======  ===============  ===============  =======  =========
   3       PASS             PASS             6        12
   4       PASS             PASS             7        12
   5       PASS             PASS             6        12
   6       PASS             PASS             6        12
   7       PASS             PASS             7        12
   8       PASS             PASS             6        12
   ======  ===============  ===============  =======  =========

Seeds 3 to 8 pass again, with the same latencies, with the bench binary of
the bench run of 2026-12-20 on the current testbench.

7.1.2 Faults with their own mask bit set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed case of section 2.3 in which both faults set their own mask
bit passes on the current RTL. It was also run on scratch copies of the RTL,
with the bench built by Verilator outside ``signoff``, and the results are
as follows.

.. table:: Faults with their own mask bit set on scratch copies of the RTL

   ===========================================================  =============
   RTL                                                          ``test=cases``
   ===========================================================  =============
   current                                                      PASS
   before the lane cleared the bit (commit 110273e)             PASS
   current, with the clear removed                              PASS
   current, head fault report one cycle later                   PASS
   current, head fault report one cycle later, clear removed    FAIL
   ===========================================================  =============

The case therefore does not tell the RTL with the clear from the RTL
without it. The fault index and the mask bits of one transfer reach the
restart unit at the same edge, the index through the entry array and the
lane's head report to the point register, and the bits through the status
memory and the lane's window report to the window chain. A window report
that the own bit completed is first seen in the cycle in which R changes,
when the changed point blocks the decision (``vrob_restart.sv`` line 96)
and loads the discard counter, which drops the reports computed from the
old R until those from the new R arrive. A scratch copy of the testbench in which every fault of
the random and directed traffic also set its own mask bit gave the same
result, run by run, on the RTL with and without the clear in
``test=smoke``, ``cases``, ``contracts``, ``reuse``, ``entries``,
``faults`` and ``random`` with seeds 1 to 6. In ``faults`` and seed 3 that
copy fails its own source check on both, because some replays fault again
at the element that already faulted and report it twice.

With the lanes' head fault report delayed by one register and the clear
removed, ``test=cases`` fails in the case of faults with their own mask
bit, with the following lines. The same copy with the clear passes, with a
worst restart latency of 13.

.. code-block:: text

   ERROR cases cycle 5392: restart_element 20, R of tag 102 is 10
   ERROR cases cycle 5392: trim_mask lane 0 is fffffffffffffff8 for R 10
   ERROR cases cycle 5392: trim_mask lane 1 is fffffffffffffff8 for R 10

The clear is therefore a second guard behind the discard counter, and the
case fails if a later change makes the fault report slower than the window
report and drops the clear.

7.2 Mutants
-----------

The mutant check was run for both levels in the function runs of
2026-12-20 named in section 7.1, after the testbench runs of the same
commands (15.9 min for the top and 7.1 min for the lane, at four threads).
The figures are as follows, against bars of 26 and 14.

.. table:: Mutant results

   ==========================  =============  ============  ==============  ===========  ===========
   Figure                      Earlier run    Run mutants   Run r5-mutants  Top,         Lane,
                               (128 entries)                                2026-12-20   2026-12-20
   ==========================  =============  ============  ==============  ===========  ===========
   All modules, caught         26 of 30       28 of 30      28 of 30        28 of 30     30 of 30
   Control logic, caught       15 of 20       18 of 20      19 of 20        19 of 20     19 of 20
   Proved equivalent           not recorded   2 and 2       2 and 2         1 and 2      2 and 0
   Survivors                   9              4             3               3            1
   ==========================  =============  ============  ==============  ===========  ===========

The draw follows the RTL's expressions, so the one-hot head tag of the
entry arrays moved it. In the top's draw over all modules, a mutant of the
upper head field (number 21) came in, and a mutant of the configuration's
counter clear, which was caught, and one of the old head select, which was
proved equivalent, left. In the control draw, a mutant of the lower head
field (number 109) took the place of one of the old head select. Both new
mutants are caught by ``test=backlog``. The three survivors of the top are
the same mutants as in run r5-mutants.

The earlier survivors of the first-fault compare (entries 81 and 68), the
row-written bit of entry 67, the stuck valid bit of entry 38 and bit 0 of
the retire-count constant in lane 5 have been caught by ``test=entries`` and
``test=reuse`` since run ``mutants``.

Mutant 90 holds the compare of the retire count with 2 at 0 for entry 42 of
lane 5, so the entry stays valid in that lane after a retire of three or
four uops from head 40. A later writeback to tag 42 in lane 5 is then
counted instead of dropped, and WRITEBACK_ERROR stays clear. The retire
groups of section 2.3 write back to every tag in every lane after it retired
third and after it retired fourth, and ``test=entries`` fails on the
mutant at the read after that writeback. The case was first seen to fail on
a scratch copy of the RTL with this one change, and to pass without it. It
also failed on scratch copies that drop the retire of other entries at the
third or fourth position in other lanes, or that retire one entry too many.

The lane's first function run on the new RTL, before the cases of this
revision were added to ``test=reuse`` and ``test=entries``, left five
survivors. The new cases catch four of them, as the following table shows.
Each was also seen to fail on a scratch copy of the RTL with the change, and
to pass on the testbench before the new cases.

.. table:: Lane survivors caught by the new cases

   ====  ================================  ===================================  ============================
   No.   Place                             Change                               Caught by
   ====  ================================  ===================================  ============================
   10    ``vrob_lane_entries.sv`` 68       arithmetic port writes to tags 48    stale rows against writebacks
                                           to 63 also mark entry 52 written     to other tags (``reuse``)
   15    ``vrob_lane_writeback.sv`` 64     a store fault clears element bit     the same case, whose fault
                                           21 as well as its own                writeback completes the rest
                                                                                of its lane (``reuse``)
   24    ``vrob_lane_entries.sv`` 68       load port tags with low bits 2, and  stale rows against writebacks
                                           no transfer, mark entry 50 written   to other tags (``reuse``)
   101   ``vrob_lane_entries.sv`` 198      a lower later fault never replaces   first fault sweep, higher index
                                           the index of entry 101               first (``entries``)
   ====  ================================  ===================================  ============================

Two mutants of the top's draw that were caught before, the row-written bit
of entry 67 in lane 6 and the window start of lane 7 at index 4, survived
the first top run with the changed ``test=entries``. Both depend on the low
index of the first fault sweep and on the time from the low fault to the
held element, and the added fault changed both. It drew random numbers,
which moved the random low indices, and it delayed the low fault by two
cycles. The low index now steps with the tag, and the held element follows
the low fault by 12 cycles as before. Both mutants are caught again, and a
mutant of the window start of any lane at any index below 62 now meets a
held element at that index.

Sign-off of top run 43 and lane run 25 drew again on the repaired RTL. The
top caught 28 of 30 mutants of all modules and 19 of 20 of the control
logic, with the same three survivors as before under new numbers. The
lane's first sign-off of run 25 left mutant 22 (entry 78 keeps its removed
bit through a new dispatch) beside mutant 109. Since the repair of the
writeback in the cycle after retire, that bit decides a writeback judged at
the edge at which the entry retires, so the mutant drops it without
WRITEBACK_ERROR. The removed-tag sweep at the end of ``test=reuse``
catches it, and the lane's final sign-off caught 30 of 30 and 19 of 20.

The four survivors are listed below.

.. table:: Surviving mutants

   ==========  ===============================  =====================================
   No.         Place                            Change
   ==========  ===============================  =====================================
   4 (top)     ``vrob_lane_head.sv`` 60         entry 9 valid stuck at 1 in the head
                                                select, lane 4
   21 (top)    ``vrob_lane_entries.sv`` 121     constant 6 of the retire-count compare
                                                read as 4, lane 6
   104 (top)   ``vrob_lane_entries.sv`` 208     flush ignored for entry 48, lane 2
   109 (lane)  ``vrob_lane_entries.sv`` 183     entry 74 takes a fault report while
                                                not valid
   ==========  ===============================  =====================================

By the reasoning below, none of the four has an effect at the block's
ports under any input that the interface specification allows, so no test
at the ports can catch them and they stay listed as survivors. Line numbers
are those of the RTL files.

Mutant 21 changes the compare at ``vrob_lane_entries.sv`` line 121 only for
a lane retire count of 5 or 6, and the count is never above 4. The commit
unit takes the ready run over a window of four entries and limits it to
RETIRE_LIMIT, itself limited to 4 (``vrob_commit.sv`` lines 164 to 174). The
count is registered at line 265, in the spine segment at
``vrob_spine_segment.sv`` line 83 and in the lane at
``vrob_lane_entries.sv`` line 51, and each of these registers resets to 0.
The lane's own configuration (``designs/vrob_lane.json``) runs the same
twelve runs with the lane in place in the top, so it cannot present 5 or 6
either. A bench of the lane alone could, but a count above 4 is outside the
lane's interface (design specification, sections 2 and 4.3), so no such
test is written. The check's proof leaves the mutant undecided, because the
bound on the count is held in registers outside the lane.

Mutant 4 takes entry 9 as valid in lane 4's head select
(``vrob_lane_head.sv`` line 61). The lane then reports the entry's first
fault while its head tag is 9, also when the entry is not valid. An entry
can hold a fault while not valid only after a restart removed it, or after a
tracking reset before its tag is dispatched again, because the fault bit is
set only while the entry is valid and cleared only at dispatch
(``vrob_lane_entries.sv`` lines 183 and 200). Until tag 9 is dispatched
again the top holds the entry invalid, so the head is not eligible and no
restart can be decided (``vrob_restart.sv`` line 100). For a dispatch
accepted at edge a, the lane initialises the entry at edge a + 3, its head
report is clean from a + 4 and R from a + 5. The top makes the entry
eligible at a + 5 and the head at a + 6 (``vrob_commit.sv`` lines 221 and
267). The change of R at a + 5 loads the discard counter
(``vrob_restart.sv`` line 128). The new uop's own R appears at a + 6 at the
earliest, from a fault transferred at a + 3, and loads the counter again, so
the first edge at which a restart can be decided is the same with and
without the mutant. The stale R also reaches the lanes' window checks, whose
reports the same counter discards.

Mutant 104 of the top keeps entry 48 of lane 2 valid through a flush
(``vrob_lane_entries.sv`` line 208). The flush still marks the entry flushed
(line 209), so writebacks of the removed uop raise no WRITEBACK_ERROR with
or without the mutant (``vrob_lane_writeback.sv`` line 112). In the mutant
they are counted into the entry and can set its fault
(``vrob_lane_entries.sv`` lines 163 and 183, ``vrob_lane_writeback.sv``
line 194), and the entry shows in the lane's ``done_vec``, ``fault_vec``
and head report. This lasts until tag 48 is dispatched again, which the core
must do before the head reaches the tag, because tags are dispatched in
order and the head stays at the faulting tag, or until a tracking reset
clears the entry. The new dispatch replaces the completion count, the fault
and the written bits (lines 200, 203 and 205). A writeback of the removed
uop must be presented before that dispatch (interface section 3.3), so its
count lands at least two edges before the entry is initialised. The top
holds tag 48 invalid until the new dispatch, and the lane's status for the
new dispatch reaches the commit unit at the edge at which the entry becomes
eligible (design specification, section 4.6). The stale done and fault bits
and the stale head report therefore never reach a retire or a restart, as
for mutant 4.

Mutant 109 of the lane lets entry 74 take a fault report while it is not
valid (``vrob_lane_entries.sv`` line 183). Such a fault stays in the entry
only until the tag is dispatched again, because the dispatch clears it
(line 200), and until then ``fault_vec`` and the head report are gated by
the entry's valid bit, as for mutant 4. A fault reaches the new uop only if
its report updates the entry at the edge at which the dispatch initialises
it, which is edge a + 3 for a dispatch accepted at edge a. That report was
presented at edge a + 2, after the new dispatch and before the first cycle
in which interface section 3.1 allows the new uop's writebacks. For a
removed uop, interface section 3.3 forbids a writeback at or after the new
dispatch edge. The mutant therefore changes no output under the allowed
inputs.

Scratch copies of the RTL pass all twelve runs of the current testbench
with each of four stronger changes, applied in every lane and at every
entry: the head select takes every entry as valid, the retire-count compare
reads 6 as 4, every entry stays valid through a flush, and every entry takes
a fault report while not valid. Earlier, the first and third of these also
passed random seeds 3 to 8, and the first passed with every flop starting
at 1. This supports the reasoning above but does not prove it.

No mutant of the current draws falls on the clear of a faulting element's
own bit in ``vrob_lane_writeback.sv`` in a way that keeps the own bit. Such
a mutant cannot be caught at the ports, for the reason given in section
7.1.2.

On the reset entry repair (commit ``43d441d``), the top's sign-off of top
run 48 (``build/signoff/vrob_s2``) and ``make test`` left the same
survivors, the top's 4, 21 and 104. The head timer ECO's sign-off of top
run 49 and ``make test-head-timer`` left 4, 22, 95 and 104. Its mutant 95,
a stuck-at-1 of the term ``retire_select[t] | head_select[...]`` of lane
7 (``vrob_lane_entries.sv`` line 122), is the mutant that the version 1
draw, under the same number, proves equivalent; the lane's RTL is the same
in both. In the head timer runs sign-off's proof of it did not conclude,
so it stands as a survivor there, and no test can catch it if the version
1 proof holds.

8. Version 2
============

Version 2 adds the head timer (interface specification, section 3.6). Its
RTL, testbench and model changes are patches in ``eco/head_timer/``, which
``make head-timer-copy`` applies to a copy under
``build/eco/head_timer/``. The committed testbench, model and cases stay
those of version 1. The patched model writes its cases into the copy's own
``tests/cases/``, which the patched testbench reads and the design file of
version 2 (``designs/vrob_head_timer.json``) lists as bench data. The
testbench checks that the cases give ID.VERSION 2 before it uses them.

8.1 Testbench changes
---------------------

The patched testbench keeps a model of the head timer as section 3.6
describes it. It judges each cycle two cycles late, because a cycle counts
only if no restart follows within two cycles, and holds every read of
ERROR_STATUS.HEAD_TIMEOUT to the model's bit. Events within a few cycles of
a reset may be lost (interface section 3.6), so the bit is not judged for
an event in those cycles. The model runs in every run. Directed cases are
added to the existing runs as follows.

.. table:: Head timer cases of the patched testbench

   ==================  ==========================================================
   Run                 Cases
   ==================  ==========================================================
   ``test=smoke``      the VERSION read, and the timer off (a stall past the
                       limits of n = 1 and n = 3 with HEAD_TIMEOUT at its reset
                       value of 0)
   ``test=faults``     a faulting head that waits for an element below its
                       restart point, restarts in cycles that leave L - 1 and L
                       counted cycles, a restart at a count near 40 followed by
                       the replay from the restart point
   ``test=contracts``  clearing writes that take effect at the edge that loads
                       the event and at the next edge, an expired timer that
                       raises no second event, the limit lowered from 256 to 64
                       at counts of 64, 65, 100 and 101 and at a count near 30,
                       the limit raised from 64 to 128 in mid-count, a change of
                       RETIRE_LIMIT and a counter clear in mid-count
   ``test=resets``     each reset alone at a count near 30 under a limit of 64,
                       an access in the first cycle after each reset ends, an
                       event count of two returned to zero by a tracking reset
   ``test=axi``        limits n = 1, 2 and 3, each reached and just missed, with
                       the event in cycles of either parity, and the new fields'
                       reset values, writes and reads
   ``test=backlog``    each kind of clearing cycle: a retire, no uop seen,
                       RETIRE_LIMIT = 0 (ready uops held for over twice the
                       limit), HEAD_TIMEOUT = 0, and both again after an event
   ==================  ==========================================================

The largest limit (n = 15) needs more than two million cycles, beyond the
testbench's time. ``make head-timer-limit`` runs a directed testbench
(``eco/head_timer/limit_tb.sv``) on the patched RTL in Verilator, with stalls
of 2^20 - 1 and 2^20 counted cycles. It checks that the first raises no
event and the second raises its event, that each uop retires in cycle
w + 6, and the bit's loading edge. ``make head-timer-limit-bad`` runs the same
testbench on a copy whose timer expires one count late
(``eco/head_timer/limit_bad.patch``), and passes only if the testbench fails
there.

8.2 Results
-----------

The patched testbench was run by ``signoff run signoff/vrob_head_timer.toml
--only lock,design,bench,coverage,mutants -j 3`` on 2026-12-23. All twelve
runs pass, and the run figures are as follows.

.. table:: Patched testbench results, version 2

   ========================  =======  ======  ========  ========  ========
   Run                       Result   Cycles  Retire    Retire    Restart
                                              latency   rate      latency
   ========================  =======  ======  ========  ========  ========
   ``test=smoke``            pass     446     6                   11
   ``test=workload``         pass     3,173   6         4.00
   ``test=faults``           pass     4,452   6         4.00      12
   ``test=cases``            pass     5,865   7                   12
   ``test=contracts``        pass     3,446   7                   11
   ``test=resets``           pass     2,672   7                   12
   ``test=axi``              pass     6,272   7
   ``test=backlog``          pass     2,392   6         4.00
   ``test=reuse``            pass     7,044   7         4.00      12
   ``test=entries``          pass     35,978  7         4.00      12
   ``test=random +seed=1``   pass     3,038   6         4.00      12
   ``test=random +seed=2``   pass     3,334   7                   12
   ========================  =======  ======  ========  ========  ========

The retire rate stays 4 and the latencies stay within 8 and 13 cycles.
Coverage reports no line or branch of the patched RTL left unreached. The
mutant check caught 28 of 30 mutants of all modules and 19 of 20 of the
control logic, with one mutant of each draw proved equivalent. Two mutants
fell on the head timer (its copy of the uop seen, and of the retire limit
flag), and both were caught by ``test=resets``. The three survivors are
mutants 4, 21 and 103 of the lane, which section 7.2 explains for version 1.

The directed run of n = 15 passed in 1,121 s: the stall of 1,048,575 counted
cycles raised no event and that of 1,048,576 raised one, over 2,097,298
simulated cycles. On the copy that expires one count late,
``make head-timer-limit-bad`` saw the testbench fail with two errors (the
bit still clear after its loading edge and after the retire), so that
target passed.
