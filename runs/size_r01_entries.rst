.. ===========================================================================
.. size_r01_entries.rst  Trial synthesis at three entry counts
.. ===========================================================================

==============================
Size run 01: entry count
==============================

1. Purpose
==========

The specification plans 128 uop entries and accepts 96 to 128 after trial
synthesis, with the count chosen to come nearest 24,000 cells a lane and
15,000 in the top. The first lane synthesis at 128 gave 29,235 cells, so the
count was tried at 96, 112 and 128.

2. Method
=========

Each count was set in ``rtl/vrob_pkg.sv`` of a scratch worktree of commit
``6f3875b`` and synthesized with the project's own flow settings
(``make lane-synth``). The top was synthesized with the same settings and the
lanes as black boxes, because its normal build waits for the lane views.
Cells are counted from ``synth_stat.txt``, and buffers (``BUF*``) are set
aside as the specification counts them.

3. Results
==========

The counts are as follows.

.. table:: Cells at synthesis

   =======  ===========  ===========  ===========  ===========  ===========
   Entries  Lane cells   Lane         Lane flops   Top cells    Top
                         buffers                                buffers
   =======  ===========  ===========  ===========  ===========  ===========
   96       23,133       2,021        3,256        not run      not run
   112      26,352       2,459        3,704        13,581       1,106
   128      29,235       2,528        4,151        14,892       1,201
   =======  ===========  ===========  ===========  ===========  ===========

With buffers aside the lane has 21,112, 23,893 and 26,707 cells, and the top
12,475 (112) and 13,691 (128). The lane moves the total most, and 112 comes
within 0.5% of its estimate, so ``UOP_ENTRIES`` is 112.

4. Later figures
================

These top counts were taken before synthesis kept the eight spine segments
apart. With the segments kept and the commit window in registers, the top
synthesizes to 16,172 cells at 112 entries (top run 10), above the estimate
because the segments' broadcast registers are no longer merged. The lane at
112 entries starts at 52.4% utilisation in a 55.08 x 172.8 um outline (lane
run 09).
