.. ===========================================================================
.. design_review.rst  Findings against the plan and their coverage
.. ===========================================================================

============================
Grison-VROB design review
============================

1. Result
=========

The plan was reviewed before design work by three independent reviews that
had only the requirements and the plan. One reviewed ordinary operation, one
limits and mode changes, and one the budgets. Every finding was accepted and
the plan now carries its fix. Each finding is covered by a testbench run
(``+test=NAME`` of the top-level testbench), a model-checking run
(``make model``) or a layout run (``runs/``).

2. Findings
===========

The findings are listed below with the failing case that showed each one.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A dispatch accepted in the first cycle after reset reaches a lane that is still in reset, so its writebacks are dropped and the head hangs
     - high
     - The top's tracking logic takes the reset through the same two stages as the lanes, and ``disp_ready`` and the lanes' writeback ready outputs fall at the first ``vclk`` edge after ``vrst_n`` is asserted, so they are low from the cycle after it
     - ``resets``
   * - R2
     - One fault raises ``restart_valid`` for several cycles while the lanes flush
     - high
     - A restart counts as a head change for the discard rule, and a restart needs a valid, eligible head
     - ``faults``, ``contracts``, pipeline model
   * - R3
     - A stale fault of a flushed entry restarts its own replay without end
     - high
     - ``fault_vec`` and the head report are gated by entry valid
     - ``faults``, pipeline model
   * - R4
     - Dispatches accepted just before ``restart_valid`` survive the flush
     - high
     - ``disp_ready`` is low from the decision to ``restart_valid``, and the flush reaches every dispatch in flight, which the lanes mark flushed
     - ``faults``, ``contracts``, message and pipeline models
   * - R5
     - Resetting the receiving side of a crossing repeats a counter clear
     - high
     - Receiving copies load the sender's value during either reset, and no event is detected
     - ``resets``
   * - R6
     - Late writebacks of flushed uops set the error bit, and tags at or above ``UOP_ENTRIES`` index out of range
     - medium
     - Flushed entries drop writebacks silently, out-of-range tags are dropped with TAG_ERROR, and the lane has error outputs
     - ``contracts``, ``faults``
   * - R7
     - A stale status row passes the window check when the first write and the head read meet
     - high
     - Read data is zeroed by the row-written bit as it stood at the read edge
     - ``reuse``, pipeline model
   * - R8
     - A uop that faults before it becomes head exceeds the restart bound
     - high
     - The bound counts from the edge at which the uop becomes head
     - ``faults``
   * - R9
     - A backlog behind a slow head exceeds the retire bound
     - medium
     - The bound counts from the later of the last writeback of the uop or any older uop and the edge at which it becomes one of the four oldest
     - ``backlog``
   * - R10
     - A stream of full uops cannot retire four per cycle, because each lane port takes one tag per cycle
     - medium
     - The rate is the drain rate with four ready uops at the head, and the workload spreads short uops
     - ``workload``
   * - R11
     - Ungated macro clocks draw 4.3 mW per macro
     - high
     - ``wclk`` runs only on a write and ``rclk`` only with a pending restart
     - lane run 22's sign-off power at the workload: 1.160, 1.131 and 1.125 mW for the arith, load and store memories against the 1.5 mW estimate, each an estimate because the memory model is typical-only (``runs/release_r06_rebuild.rst``)
   * - R12
     - The top tree balances to the lanes' clock pins and leaves 200 ps of skew into the lanes
     - high
     - The lane's latency is in its timing view and the top tree balances the lanes' registers
     - flat timing script over top run 34 and lane run 22's routed netlists and parasitics: flat ``vclk`` skew 76.4 ps at SS and 45.1 ps at FF against 100 ps, flat hold +7.6 ps at FF, +15.67 ps at the worst lane input (``runs/release_r06_rebuild.rst``)
   * - R13
     - A lane clock pin on M5 breaks the trunk layer rule at the top
     - medium
     - The lane clock pin is on M6 and the block clocks on M7
     - clock trunk layer check, top run 05
   * - R14
     - The north strip is too thin for the 540 bus wires that cross it
     - medium
     - A strip of about 35 um (39.4 um built), with the done, fault and window reductions chained
     - top global route, run 05

3. Sizes that were checked and held
===================================

The reviews also worked through the 2.2:1 outline, the pin counts on both
lane edges, the quarter of M7 that is reserved, the restart point rule
R = min(8j + L) with its trim rule, faults at elements 0 and 511, uops with
no active element, and head wrap at 96 entries. None of these showed a
fault. They found the lane area tight at 52% utilization of 46 x 163 um, so
the lane is sized from its first synthesis.

4. Second review
================

A second review of the plan worked five more cases through it. Each was
tested on the design as built, and the table gives the result. None needed
an RTL change. Cases S1 to S4 hold for the plan as first written, because
the plan left the core's side of the rule unstated, so the interface
specification now states it and the testbench holds its own source to it.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A slow load's writeback from a removed attempt arrives after the tag is dispatched again and is counted for the new attempt, which then retires early
     - high
     - The core delivers or drops every outstanding writeback of a removed uop before it dispatches the tag again (interface section 3.3). The tag cannot tell the attempts apart, so the rule is the core's
     - ``faults`` (eight rounds), testbench source check
   * - S2
     - A lower element faults while the window below a stale, higher R is being checked, and the restart passes over it
     - high
     - The core never sets the faulting element's mask bit (interface section 2.3), and the lane clears it should the core do so. A change of R also discards the window report of its cycle (specification section 4.7), so the window below the stale R never completes. The restart named the lower element in all 34 timings tried, with the bit clear and with it set
     - ``cases`` (34 rounds with the bit set), testbench source check
   * - S3
     - A dispatch offer held through a restart is accepted afterwards as a new uop
     - high
     - ``disp_ready`` is low in cycles t - 1 and t, and a restart cancels any offer not yet accepted. The core withdraws it in cycle t + 1 (interface section 3.3)
     - ``contracts``, testbench source check
   * - S4
     - A uop whose masked-off elements are not reported never retires, and an element reported twice retires it early
     - high
     - Every element in [vstart, vl) is reported exactly once, masked-off and tail elements included, and no other (interface section 3.2)
     - ``contracts`` (masked uops), testbench source check
   * - S5
     - Port budgets read from the clock pin leave no room for the insertion delay, and from neighbours with matching latency they rest on a clock relationship that nobody states
     - medium
     - Every budget counts from the mean register clock arrival at each corner (``at_mean_arrival``), and the integration notes require the SoC to clock the neighbouring registers at that latency
     - sign-off timing at each corner, integration notes section 4

5. Review of the head timer (version 2)
=======================================

The head timer of version 2 (interface specification, section 3.6) was
reviewed before its RTL patch was written. The review had only the
specification of version 1 and the text of the change, and worked cases
through the change. Rows H1 to H7 are its seven findings; the first three
were cases of one fault and share a row. Rows C1 to C5 are the
faults that the change request itself carries with their fixes. The
testbench names are the runs of the patched bench (``+test=NAME``), which
checks the timer against its specification in every run and adds directed
cases to the runs named. The sign-off configuration of version 2 and the
steps of ``make signoff`` are named where a layout run covers a row.

.. list-table:: Head timer review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1 to H3
     - The first draft took the commit unit's registered head eligibility as the timer's "uop valid". That register is high only for a ready head, so a stall on a head that is never written back is never counted. Findings 1 to 3 of the review were cases of this kind, among them a head whose writeback is lost and a faulting head that waits for a lower element
     - high
     - A uop is seen when the block is not empty, from a register outside the commit scan (``valid_q`` loads the inverse of ``empty``). With RETIRE_LIMIT of 1 or more, a seen head that does not retire is a head that is not ready
     - ``axi`` (limits n = 1 to 3, reached and just missed), ``faults`` (a faulting head that waits for a lower element), the model's self-test
   * - H4
     - The change did not say in which ``vclk`` cycle a CTRL write reaches the timer, so a bench cannot judge a write in mid-count
     - medium
     - Stated: a CTRL write that takes effect at ``cfg_clk`` edge E governs ``retire_valid`` from cycle E + 3 and enters the timer's view in the same cycle (interface specification, section 3.6)
     - ``contracts`` (HEAD_TIMEOUT changed in mid-count, raised and lowered, and set to 0)
   * - H5
     - A new crossing for the event would need its own latency rule
     - medium
     - The event crosses to ``cfg_clk`` as the other error events do: a two-bit event count in the ``vclk`` domain, copied and compared in the ``cfg_clk`` domain (interface specification, sections 3.6 and 4.3)
     - ``contracts`` (a clearing write at the edge of an event), ``resets``; sign-off's ``crossings`` group on version 2's netlist
   * - H6
     - The timer's copies of ``retire_valid`` and the restart decision could add a load on a port's output register or its buffer and change port timing
     - medium
     - The layout ECO attaches each new load at the root driver's net behind the output buffers, and the ports, pins and their order are frozen against the start database
     - ``[frozen]`` table and port timing in sign-off of version 2 (``ht-signoff``)
   * - H7
     - New registers outside the scan chains would leave the timer untested in manufacturing
     - medium
     - The new registers become scan flops stitched into the top's chains next to them
     - scan shift through all 36 chains on the ECO's result (``ht-scan``)
   * - C1
     - A ready head held by RETIRE_LIMIT = 0 cannot be told from a stalled one outside the commit scan
     - high
     - RETIRE_LIMIT = 0 clears the timer, whose inputs are registers off the commit scan (the timer's own ``vclk`` copies of both CTRL fields)
     - ``backlog`` (each kind of clearing cycle, a ready head held by RETIRE_LIMIT = 0), the model's self-test
   * - C2
     - The ECO's reroute can take the setup margin from commit scan paths that no ECO cell touches
     - high
     - Every other net is held in the ECO's route and checked net by net with ``scripts/def_wires.py``; after extraction only flavour swaps, on any cell
     - ECO route stage and its wire comparison (``make head-timer``); setup at SS in sign-off of version 2 and flat timing
   * - C3
     - Repair after fill needs a second route round, which failed before with 'pin not visited'
     - high
     - Repair, limited to the ECO's cells and nets, runs before legalisation and the single detailed route. The cause of the old failure is recorded in ``runs/top_r35_pin_not_visited.rst``: a route was run on a database written after extraction
     - ECO place and route stages (``make head-timer``), ``runs/top_r36_head_timer_eco.rst``
   * - C4
     - Testing only n = 1 passes a counter whose largest limit is wrong
     - high
     - The count's width (20 bits) and its saturation are specified; the bench runs n = 1 to 3, and a directed simulation runs n = 15
     - ``axi`` (n = 1 to 3), directed run of n = 15 reached and just missed (``make head-timer-limit``), which fails on a copy whose limit is one count late (``make head-timer-limit-bad``)
   * - C5
     - The patched bench would read the locked version 1 register table
     - medium
     - The patched model writes its cases into the copy's own case folder, which the patched bench reads and the design file of version 2 lists as bench data
     - ``cases`` and ``axi`` of the patched bench; sign-off's ``lock`` group on the checkout after ``make``
