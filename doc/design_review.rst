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

.. table:: Review findings

   ====  ===========================================  ========  =================================  ==============================
   No.   Failing case                                 Severity  Fix                                Covered by
   ====  ===========================================  ========  =================================  ==============================
   R1    A dispatch accepted in the first cycle after  high      The top's tracking logic and       ``resets``
         reset reaches a lane that is still in reset,            ``disp_ready`` take the reset
         so its writebacks are dropped and the head              through the same two stages as
         hangs                                                   the lanes
   R2    One fault raises ``restart_valid`` for        high      A restart counts as a head change  ``faults``, ``contracts``,
         several cycles while the lanes flush                    for the discard rule, and a        pipeline model
                                                                 restart needs a valid, eligible
                                                                 head
   R3    A stale fault of a flushed entry restarts     high      ``fault_vec`` and the head report  ``faults``, pipeline model
         its own replay without end                              are gated by entry valid
   R4    Dispatches accepted just before               high      ``disp_ready`` is low from the     ``faults``, ``contracts``,
         ``restart_valid`` survive the flush                     decision to ``restart_valid``,     message model
                                                                 and the flush clears dispatches
                                                                 in flight
   R5    Resetting the receiving side of a crossing    high      Receiving copies load the          ``resets``
         repeats a counter clear                                 sender's value during either
                                                                 reset
   R6    Late writebacks of flushed uops set the       medium    Flushed entries drop writebacks    ``contracts``, ``faults``
         error bit, and tags at or above                         silently, out-of-range tags are
         ``UOP_ENTRIES`` index out of range                      dropped with TAG_ERROR, and the
                                                                 lane has error outputs
   R7    A stale status row passes the window check    high      Read data is zeroed by the         ``reuse``, pipeline model
         when the first write and the head read meet             row-written bit as it stood at
                                                                 the read edge
   R8    A uop that faults before it becomes head      high      The bound counts from the cycle    ``faults``
         exceeds the restart bound                               the uop becomes head
   R9    A backlog behind a slow head exceeds the      medium    The bound counts from the first    ``backlog``
         retire bound                                            cycle among the four oldest
   R10   A stream of full uops cannot retire four      medium    The rate is the drain rate with    ``workload``
         per cycle, because each lane port takes one             four ready uops at the head, and
         tag per cycle                                           the workload spreads short uops
   R11   Ungated macro clocks draw 4.3 mW per macro    high      ``wclk`` runs only on a write and  power in the sign-off run
                                                                 ``rclk`` only with a pending
                                                                 restart
   R12   The top tree balances to the lanes' clock     high      The lane's latency is in its       flat timing script, top run
         pins and leaves 200 ps of skew into the                 timing view and the top tree
         lanes                                                   balances the lanes' registers
   R13   A lane clock pin on M5 breaks the trunk       medium    The lane clock pin is on M6 and    clock trunk layer check
         layer rule at the top                                   the block clocks on M7
   R14   The north strip is too thin for the 540       medium    A strip of about 35 um, with the   top global route
         bus wires that cross it                                 spine's chained reductions
   ====  ===========================================  ========  =================================  ==============================

3. Sizes that were checked and held
===================================

The reviews also worked through the 2.2:1 outline, the pin counts on both
lane edges, the quarter of M7 that is reserved, the restart point rule
R = min(8j + L) with its trim rule, faults at elements 0 and 511, uops with
no active element, and head wrap at 96 entries. None of these showed a
fault. They found the lane area tight at 52% utilization of 46 x 163 um, so
the lane is sized from its first synthesis.
