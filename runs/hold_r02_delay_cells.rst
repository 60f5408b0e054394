.. ===========================================================================
.. hold_r02_delay_cells.rst  First hold attempt: delay cells and east branch
.. ===========================================================================

==================================================
Hold attempt 1: delay cells and the east branch
==================================================

1. Change
=========

The causes record (``hold_r01_causes.rst``) found every hold buffer of
both levels to be a ``BUFx2_ASAP7_75t_R`` of 17.7 ps at FF, and the
dispatch input registers of the top clocked up to 56 ps after the mean on
the east foot branch. The first attempt makes two changes to the flow:

* ``flow/common/delay_cells.tcl`` wraps ORFS's ``repair_timing_helper``
  so that every repair first fixes setup with the flow's cell list and
  then repairs hold with the HB delay cells freed. The repair picks
  ``HB4xp67_ASAP7_75t_R`` (49 ps at FF), the cell of the best delay per
  area. The tree step, global route and ECO stage of both levels source
  it, the lane's global route through ``pre_global_route.tcl``.
* ``flow/top/clock_balance.tcl`` brings the east foot branch to the vclk
  mean instead of the middle of the skew window.

Nothing else changed: margins, constraints, RTL and the testbench are
those of release 1.1.

2. Lane run 17
==============

Lane run 17 is lane run 16's placement taken through the tree step and
every later stage with the change, at 8 flow threads (``make lane
lane-views``). Its delay cells by stage and class are given below, with
those of lane run 16 (the flow of release 1.1) beside them.

==========================  ========  ========  ========  ========
Class                       Run 16    Run 17    Run 16    Run 17
                            tree      tree      final     final
==========================  ========  ========  ========  ========
Scan shift                  546       494       583       519
Memory inputs               47        35        90        56
Writeback ports             780       296       780       296
Other input ports (spine)   453       131       454       132
Register to register        139       21        148       33
Total                       1,965     977       2,055     1,036
==========================  ========  ========  ========  ========

All but five of run 17's cells are ``HB4xp67_ASAP7_75t_R``. The lane's
full sign-off ran on run 17's final database (``signoff run
signoff/vrob_lane.toml``, outside the checkout, so ``lock`` had no locked
limits to compare). Every design check passed. ``record`` failed only on
the power figure, which fell from the recorded 9.37 mW to 9.12 mW:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 9.1243, recorded as 9.3686 (within 0.187)
   SIGNOFF FAIL vrob_lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table compares sign-off's figures of lane run 17 with release 1.1's
(lane run 15, from ``runs/signoff.csv`` and the release record). The
count of final standard cells comes from lane run 16's database, whose cell
area equals run 15's to the 0.01 um2.

========================  ====================  ====================
Figure                    Release 1.1 (run 15)  Attempt 1 (run 17)
========================  ====================  ====================
Delay cells               2,055                 1,036
Final standard cells      29,868                28,838
Cell area                 4,310.9 um2           4,265.9 um2
Power at the workload     9.37 mW               9.12 mW
Setup WNS SS, TT, FF      +15.7, +127.7,        +15.1, +163.2,
                          +183.9 ps             +214.3 ps
Hold WNS SS, TT, FF       +17.6, +7.9, +2.3 ps  +22.9, +21.0, +11.7 ps
Port skew, SS             31.9 ps               29.5 ps
========================  ====================  ====================

The scan class changes least, because its endpoints need a few
picoseconds each and one cell stays one cell.

3. Top run 22
=============

Top run 22 is the top built from synthesis on lane run 17's views with
the change, at 8 flow threads (``make top``). The east foot branch now
ends at 506.2 ps at SS, the vclk mean at that step, with seven delay
buffers in place of eight, and the balance needed 25 group buffers in
place of 40. Its delay cells by stage and class are given below, with those
of top run 21 (the flow of release 1.1 on lane run 16's views).

==========================  ========  ========  ========  ========  ========  ========
Class                       Run 21    Run 22    Run 21    Run 22    Run 21    Run 22
                            tree      tree      route     route     final     final
==========================  ========  ========  ========  ========  ========  ========
Clock delay buffers         48        32        48        32        48        32
Scan shift                  739       601       776       616       848       655
Lane inputs                 0         0         220       0         1,689     821
Other input ports (spine)   727       230       727       230       727       233
Register to register        36        59        241       129       241       131
Total                       1,550     922       2,012     1,007     3,553     1,872
==========================  ========  ========  ========  ========  ========  ========

"Route" is the database after global routing and its repair. The ECO's
hold repair found 875 endpoints in run 22 against 1,551 in run 21, nearly
all of them lane inputs, which need one cell each. Its clock round read
the following, with no clock delay buffer added in either run:

.. code-block:: text

   run 21: clock round 0: lanes 462.5 to 539.8 ps, top 484.0 to 537.2 ps, mean 507.8 ps, port registers 493.8 to 520.6 ps, flat skew 77.3 ps
   run 22: clock round 0: lanes 475.3 to 542.9 ps, top 468.4 to 546.0 ps, mean 514.3 ps, port registers 496.3 to 536.9 ps, flat skew 77.6 ps

The flow's final report of run 22 reads +8.9 ps of setup at SS and +9.4 ps
of hold. The top's sign-off ran on run 22's final database outside the
checkout, with lane run 17's sign-off folder beside it. At landing it had
passed 24 checks, ``slack``, ``clocks``, ``lvs``, ``ir``, ``equiv``,
``gatesim`` and ``coverage`` among them, with no failure, and ``drc``,
``power``, ``bench`` and ``mutants`` had not ended. Its timing reports
give the following worst slacks.

======  ==========  ==========  ==========
Mode    Figure      Run 21      Run 22
======  ==========  ==========  ==========
func    Setup SS    +11.7 ps    +8.9 ps
func    Setup TT    +218.9 ps   +202.0 ps
func    Setup FF    +273.3 ps   +280.8 ps
func    Hold SS     +29.0 ps    +29.7 ps
func    Hold TT     +17.4 ps    +16.5 ps
func    Hold FF     +10.0 ps    +9.8 ps
======  ==========  ==========  ==========

Setup at SS misses the project's target of +10 ps by 1.1 ps, where release
1.1 had +11.7 ps. The worst paths stay inside the east column and end at
its registers, which the east foot branch now clocks earlier:

.. code-block:: text

   0.0089 u_commit/window_q[0][2]$_SDFF_PP0_ -> u_commit/broadcast_vstart[8]$_SDFF_PP0_
   0.0107 u_dispatch_input/slot_valid[3]$_SDFF_PP0_ -> u_commit/entry_vstart_q[101][8]$_DFFE_PP_
   0.0111 u_dispatch_input/slot_tag[21]$_DFF_P_ -> u_counters.dispatch_count_q[1]$_SDFF_PP0_

So attempt 1 gives away 2.8 ps of setup at the top's slow corner, and the
east branch change cannot stand as it is.

The table compares top run 22's final database with release 1.1's top
(top run 20 from ``runs/signoff.csv``; top run 21's database has the same
cell area and delay cells).

========================  ====================  ====================
Figure                    Release 1.1           Attempt 1 (run 22)
========================  ====================  ====================
Delay cells               3,553                 1,872
Final standard cells      24,614                22,942
Cell area                 3,213.8 um2           3,150.8 um2
========================  ====================  ====================

4. Block
========

Over the block, eight lanes of lane run 17 and top run 22 hold
8 x 1,036 + 1,872 = 10,160 delay cells, against 19,993 in release 1.1 by
the same count (8 x 2,055 + 3,553). The project's target of 10,000 is
missed by 160 cells.

The three largest classes left are the scan shift paths (519 in each lane
and 655 in the top, one cell an endpoint, set by the repair margin), the
lane inputs at the top (821, one cell an input) and the lane's writeback
ports (296, one cell an input). This attempt did not touch what the last
two have in common. The lanes' registers reach 539.8 ps at SS against the
top's mean of 507.8 ps in run 21, the reference of the top's writeback
inputs, and inside the lane the writeback registers are clocked about
16 ps after the lane's own reference at FF (``hold_r01_causes.rst``,
section 2.3).

5. Trials at the tree step
==========================

Two further changes were judged at lane run 16's tree step, on its
placement, with the delay cells freed, and not taken into this attempt.

========================================  ==========  ==========
Trial                                     Scan class  All cells
========================================  ==========  ==========
Delay cells alone                         494         977
Scan chains reordered after the tree      460         941
Input port gates one tree level up        529         1,249
========================================  ==========  ==========

The reorder, a script of the next attempt that is not yet in the flow,
cuts each chain into runs of registers on one clock net and orders the runs latest
clock first within groups of four. The second trial moved the 69 clock
gates of input port registers from their leaf nets to the nets that feed
the leaf buffers. It made the writeback class worse (436 against 296),
because those nets reach the gates over longer wires than the leaf
buffers, so the registers were not clocked earlier. It was dropped.

6. Not run
==========

* The lane's sign-off ran outside the checkout, so ``lock`` compared
  nothing, and ``record`` failed on the changed power figure as expected.
* The flat checks, scan shift, the four-state run and the yield rule
  scripts were not run on attempt 1's databases.
* Top run 22's sign-off had not ended when this record was written.

7. Next attempt
===============

Lane run 18 is attempt 1 with the scan chains reordered after the tree
(window of four runs), on lane run 16's placement. At
landing its base flow had ended with 966 delay cells (scan 466, memory 43,
writeback 296, spine 131, other 30) against lane run 17's 1,006, and its
ECO stage's repair had reported 36 more hold buffers. Its ECO route, views
and sign-off had not ended, and the script is not in the committed flow.
