.. ===========================================================================
.. rtl_r01_reset_repairs.rst  Release 1.4 faults at retire and at reset
.. ===========================================================================

=====================================================
RTL repairs after release 1.4: retire, resets, clocks
=====================================================

1. Faults
=========

Five faults of release 1.4 (commit ``e307335``) were repaired together, so
that both levels are laid out once (lane run 25, top run 43 and the head
timer ECO on it, top run 44).

.. table:: Faults and repairs

   ===  ==========================================  ==================================================
   No.  Fault                                       Repair
   ===  ==========================================  ==================================================
   1    A writeback transferred at edge r + 1       The entries export ``retire_select``. The
        after ``retire_valid`` in cycle r is        writeback ports take it out of the valid test
        judged at edge r + 2, the edge at which     (WRITEBACK_ERROR and the completion count), and
        the lane entry retires, against the valid   the entries take it out of the mask and fault
        bit from before that edge, so it sets no    updates, since retire acts first at one edge.
        WRITEBACK_ERROR.
   2    ``disp_ready`` and every ``wb_X_ready``     The dispatch ready register also clears from the
        stay high in cycle a + 1 of a ``vrst_n``    synchronised reset. Each lane gates its ready
        assertion in cycle a, while the lanes are   outputs with ``lane_reset``, which gets its own
        in reset from edge a + 1.                   budgets (400 ps, and 4 ns in the shift mode).
   3    A restart due in cycle a + 2 comes out      ``restart_valid`` clears from the early tracking
        with ``trim_valid`` low in every lane,      reset, at the edge at which the trim registers
        since ``restart_valid`` clears one edge     clear.
        after the trim registers.
   4    The counter clear term holds the            A ``cfg_clk`` register of the configuration reset
        configuration reset, which ``cfg_rst_n``    resets the clear toggle and holds off the clear.
        asserts asynchronously, and selects the     The held AXI fields load without the reset term.
        next value of 81 ``vclk`` flops that no
        configuration reset resets.
   5    No tolerance between the ``vclk`` and       25 ps, added to the uncertainty between the two
        ``cfg_clk`` pins is stated or timed.        clocks in ``constraints/vrob/func.sdc`` (63 ps
                                                    setup, 33 ps hold).
   ===  ==========================================  ==================================================

2. Tests
========

Faults 1 to 3 have directed cases in the top-level testbench, in the runs
``entries``, ``resets`` and ``cases``. They were run with ``signoff run
signoff/vrob.toml --only lock,design,bench`` on a worktree of ``e307335``
with the new testbench, and on the repaired RTL. On ``e307335`` exactly
those three runs fail, each on its own fault, and the other nine pass:

.. code-block:: text

   entries: ERROR entries cycle 36034: register 00c reads 00000000, expected 00000004 under mask 00000007
   resets:  ERROR resets cycle 21: ready outputs high in cycle 21 after vrst_n asserted in cycle 20:
            disp 1 arith 11111111 load 11111111 store 11111111
   cases:   ERROR cases cycle 5977: restart_valid 1 trim_valid 00000000 in cycle 5977 after vrst_n
            asserted in cycle 5975

On the repaired RTL all twelve runs pass. ``make test`` on commit
``ecb0710`` read bench, coverage and mutants PASS, with the top's three
survivors of version 1 (numbers 4, 21 and 104 in that draw). The lane's own
run of sign-off on lane run 25 left a new survivor (number 22), the flushed
bit of entry 78 kept through a new dispatch, which section 5 follows up.

3. Fault 4, structure before and after
======================================

No RTL simulation shows fault 4, so ``scripts/reset_reach.py`` (``make
reset-reach``) gives the structure. It elaborates the RTL with Yosys, finds
each reset synchroniser's output, traces it to every flop's next-state
input, and evaluates that input with the reset asserted for 4,096 random
values of every other input. A flop whose next state is not forced to a
constant fails. On ``e307335`` it fails with 127 flop bits, and on the
repaired RTL it passes on both tops and on the lane (with ``lane_reset``
taken as asynchronous).

.. table:: Flops that ``cfg_reset`` reaches without forcing them

   ====================================  ====  ========  ==============  ==============
   Flop                                  Bits  Clock     ``e307335``     Repaired
   ====================================  ====  ========  ==============  ==============
   ``u_counters.retire_count_q``         32    vclk      not forced      not reached
   ``u_counters.restart_count_q``        32    vclk      not forced      not reached
   ``u_counters.fault_valid_q``          1     vclk      not forced      not reached
   ``u_counters.fault_tag_q``            7     vclk      not forced      not reached
   ``u_counters.fault_element_q``        9     vclk      not forced      not reached
   ``u_config.write_word_q``             10    cfg_clk   not forced      not reached
   ``u_config.write_data_q``             3     cfg_clk   not forced      not reached
   ``u_config.write_strobe_q``           1     cfg_clk   not forced      not reached
   ``u_config.rdata_q``                  32    cfg_clk   not forced      not reached
   ====================================  ====  ========  ==============  ==============

The first repair took the configuration reset out of the clear term and
reset the toggle from the tracking reset. The script then still failed on
the AXI fields, and a scratch simulation showed that a COUNTER_CLEAR whose
address and data were held when ``cfg_rst_n`` fell took effect during the
reset with no response. The committed repair resets the toggle from
``reset_held_q``, a ``cfg_clk`` register of the configuration reset, which
also holds off the clear in the ``vclk`` domain, so every toggle change that
the reset makes is held off by the same flop. In a scratch simulation a
COUNTER_CLEAR that takes effect at ``cfg_clk`` edge 44 was lost with
``cfg_rst_n`` asserted in cycle 44 and applied in full with it asserted in
cycle 45 or later, as interface section 3.5 now states. Every flop that the
``vrst_n`` synchroniser reaches (the spine and tracking reset registers and
the dispatch ready register) is forced by it.

4. Weaknesses
=============

- ``reset_reach.py`` decides "forced" from random values, not a proof. A
  next state that varies only for rare values of a wide input would pass.
- Flops that sample a reset synchroniser's output on their data input (the
  eight spine reset registers, the early tracking reset and the dispatch
  ready register) can each see an assertion close to a ``vclk`` edge at that
  edge or the next. A lane and the dispatch port can then enter reset one
  edge apart. Interface section 3.5 counts cycles from the edge at which the
  assertion is seen.
- The locked four-state testbench checks only that the ready outputs are
  known from the second edge after the assertion. ``test=resets`` checks
  that they are low from the first.

5. Lane survivor
================

Sign-off of lane run 25 (``signoff run signoff/vrob_lane.toml``) left two
survivors of its draw in lane 0:

.. code-block:: text

   survivor 22 (all): rtl/lane/vrob_lane_entries.sv:207: u_entries.g_entry[78].dispatched stuck at 0
     in '!dispatched', in the logic of u_entries.g_entry[78].flushed_kept
   survivor 109 (control): rtl/lane/vrob_lane_entries.sv:183: u_entries.g_entry[74].valid_q stuck at 1
     in '|fault_hit && valid_q', in the logic of u_entries.g_entry[74].reported

Mutant 109 is version 1's lane survivor 103 on the changed line: a fault
report on an entry that is not valid is cleared by its next dispatch and is
masked by the valid bit everywhere else. Mutant 22 has an effect at the
ports. Entry 78 keeps its removed bit through a new dispatch, and since the
repair of fault 1 that bit decides a writeback judged at the edge at which
the entry retires, so a writeback in the cycle after the new uop's
``retire_valid`` is dropped without WRITEBACK_ERROR. A retire clears the bit,
so only that cycle shows it.

The new case at the end of ``test=reuse`` removes every tag by one restart,
dispatches each again, retires them one at a time and writes each back in
the cycle after its ``retire_valid``, in one lane at a time, with a read and
clear of ERROR_STATUS for each. It adds 6,060 cycles (13,104 in all). It
fails on a copy of the RTL with mutant 22 (one error in each lane round
until the run's error limit) and on a copy with the same change at entry 5
of lane 3 alone (one error, in the lane 3 round), and passes on the RTL in
both configurations.
