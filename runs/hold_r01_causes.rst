.. ===========================================================================
.. hold_r01_causes.rst  Causes of the hold repair at both levels
.. ===========================================================================

=====================================
Hold repair: causes by class
=====================================

1. Method
=========

Release 1.1 holds 2,055 hold buffers in each lane and 3,505 in the top,
19,945 over the block. This record splits the repaired hold checks into
their terms before any change is made to the flow.

Lane run 16 is the flow of release 1.1 (commit ``638d8a8``) rebuilt on this
machine at 8 flow threads (``make lane lane-views``). Its tree step found
942 endpoints with hold violations and inserted 1,965 hold buffers, the
same figures as lane runs 12 to 15, so its tree database stands for theirs.
The tree step is where the lane's buffers are made: 1,965 of the 2,055 in
the final database of lane run 15.

Three scripts give the figures:

* ``scripts/hold_buffers.py --endpoints`` lists every delay cell with its
  class and the pins that it feeds,
* ``scripts/hold_causes.tcl`` times the worst hold path through each delay
  cell, one corner a session, with the flow's constraints after the tree
  (``func_flow.sdc``) and the placement estimate that the tree step's
  repair used, and splits the path into its terms,
* ``scripts/hold_causes.py`` tabulates the terms by class, the median over
  the endpoints and the 20 endpoints with the most delay on their path.

The terms are the launch clock arrival (the startpoint's clock pin, or for
an input the early arrival of the reference register that the budget
counts from), the data path without delay cells, the capture clock
arrival at its late value, the reconvergence credit, the library hold
time, the uncertainty and the flow's own margin. The flow's margin is the
repair margin (``HOLD_SLACK_MARGIN``, 15 ps) plus the 10 ps by which
``func_flow.sdc`` moves the writeback inputs' minimum delay below the
budget. "Bare" is the slack without the delay cells, and the cells had to
make up the flow's margin less the bare slack.

2. Lane
=======

2.1 Counts
----------

The table counts the delay cells of lane run 16's tree database by class.
Every one is a ``BUFx2_ASAP7_75t_R``.

==========================  =======
Class                       Cells
==========================  =======
Scan shift                  546
Memory inputs               47
Writeback ports             780
Other input ports (spine)   453
Register to register        139
Total                       1,965
==========================  =======

2.2 Terms at FF and SS
----------------------

The median terms at FF, in ps, are given below by class. "Endpoints"
counts the distinct endpoints that the cells of the class are charged to.

   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Class          Endpoints  Launch  Data    Capture CRPR    Library Uncert. Flow    Bare    Cells
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   scan                 496    86.7    30.7   101.5    -8.4     5.5     8.0    15.0    11.4    15.7
   memory                 3    84.0    55.6   108.2     0.0    50.0     8.0    15.0   -29.7    64.1
   writeback            227    87.0    21.6   102.9     0.0     5.2     8.0    25.0   -17.1    49.5
   spine                132    87.0    13.2   101.3     0.0     6.0     8.0    15.0   -14.8    49.6
   other                133    87.0    22.9   103.0     0.0     5.2     8.0    25.0   -16.0    48.4
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The same medians at SS follow.

   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Class          Endpoints  Launch  Data    Capture CRPR    Library Uncert. Flow    Bare    Cells
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   scan                 496   149.9    60.9   178.7   -15.7    10.6     8.0    15.0    30.6    33.9
   memory                 3   140.6   107.3   193.3     0.0    50.0     8.0    15.0    -9.1   134.2
   writeback            227   150.0    44.1   180.7     0.0     5.3     8.0    25.0   -10.3   107.2
   spine                132   150.0    25.4   178.4     0.0     7.8     8.0    15.0   -18.0   106.7
   other                133   150.0    46.5   180.8     0.0     6.0     8.0    25.0    -8.0   105.2
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======

At SS the bare slack of the input classes is close to that at FF, while a
BUFx2 gives 31.6 ps there against 17.7 ps at FF, so FF sets the number of
cells on every class.

2.3 Causes
----------

Writeback, spine and the register-to-register class, which is writeback
data behind the mask logic, have the same make-up. The data of an input
leaves at the reference register's early arrival (87.0 ps at FF) and is
captured at the port register's late arrival (about 103 ps). About
6.4 ps of the 16 ps between them is the tree's own skew between the port
registers and the reference, and about 9.5 ps is the 5% derate on both
clock paths, which a port does not get back as reconvergence credit. The
library hold time (5 to 6 ps), the 8 ps uncertainty and the flow's margin
(25 ps at writeback, 15 ps at spine) come on top, against 12 to 23 ps of
data path. A writeback endpoint needed 43 ps of delay cells at the median,
a spine endpoint 31 ps.

The term that turns those needs into cell counts is the delay cell. The
platform bars every ``*xp*`` cell, which takes the HB delay cells with it,
so the repair picks the buffer of the best delay per area that is left,
``BUFx2_ASAP7_75t_R``, with 17.7 ps at FF. A writeback endpoint then takes
three to six buffers and a spine endpoint four. The kit's delay cells give
far more delay for each cell, as the following table gives (FF, 20 ps input
slew, 1.5 fF load, mean of rise and fall, from the Liberty tables).

=====================  ========  ========  ==============
Cell                   Area      Delay     Delay per area
=====================  ========  ========  ==============
BUFx2_ASAP7_75t_R      0.0729    17.7 ps   243 ps/um2
HB2xp67_ASAP7_75t_R    0.0729    29.9 ps   410 ps/um2
HB3xp67_ASAP7_75t_R    0.0875    39.0 ps   446 ps/um2
HB4xp67_ASAP7_75t_R    0.1021    49.0 ps   480 ps/um2
=====================  ========  ========  ==============

One ``HB4xp67_ASAP7_75t_R`` covers every spine and register-to-register
need and 59% of the writeback needs. The tree step was repeated on lane run
16's placement with the HB cells freed for the hold repair alone, at 4
threads: it inserted 977 delay cells in place of 1,965 (scan 494, memory
35, writeback 296, spine 131, other 21), all but one of them
``HB4xp67_ASAP7_75t_R``, for 99.7 um2 in place of 143.2 um2. Its log reported ``RSZ-0032 Inserted 467 hold buffers``
against 976 in the database, so the counts here are the database's.

The scan class is made by the repair margin alone. Its median bare slack is
+11.4 ps at FF, under the 15 ps margin by 4 ps, and each endpoint takes one
buffer. The shift paths run from a flop's ``QN`` into the next ``SI`` with
30.7 ps of clock to output at the median, and the skew between gate copies
is mostly given back as reconvergence credit (8.4 ps). Delay cells cannot
cut this class below one cell an endpoint. Only a smaller margin on the
shift paths would. Sign-off read +2.3 ps of hold at FF on lane run 15,
12.7 ps under the margin. Which stage spends the margin was not traced
here, so the margin stays.

The memory class is the status memories' 50 ps hold time on their write
pins, which no placement of the drivers avoids.

Crossing direction does not drive the scan class. A trial of the tree step
on the same placement, with the delay cells freed, reordered each chain
after the tree so that runs of registers on one clock net follow latest
clock first within groups of four runs (a script kept outside the flow).
Rising changes of branch fell from 477 to 223, while the scan class fell
only from 494 to 460 cells. In that trial 634 shift paths still join two
different clock gates, and 447 of the 460 repaired scan endpoints are
captured more than 2 ps after their launch once reconvergence credit is
taken. Most of these cross between the gated tree and the tree of the free
registers, which share only the clock port, so the whole 5% derate on both
clock paths counts against them.

2.4 Worst endpoints at FF
-------------------------

The tables below give the 20 endpoints of each class with the most delay
cells on their worst hold path, at FF, as ``scripts/hold_causes.py``
prints them. "Cells" gives the number of delay cells and their delay. A
cell of the scan class can also feed functional pins, and the worst hold
path through it is then a functional path, as in the first rows of the
scan table.


Scan shift:

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
u_dispatch.vstart_q[5]$_DFF_P_                  87.0     5.6   102.0     0.0    3.6     8.0    15.0   4  65.4    44.5
g_port[0].u_status_ram.u_macro                  82.8    57.4   111.3     0.0   50.0     8.0    15.0   3  59.4    30.2
g_port[0].u_writeback.write_data[25]$_DFF_P_    83.4    28.1   105.7     0.0    6.5     8.0    15.0   4  48.7    39.9
u_dispatch.vl_q[0]$_DFF_P_                      87.0    26.6   102.6     0.0    4.5     8.0    15.0   3  40.8    39.3
u_head.window_q[30]$_DFF_P_                     82.0    29.0   102.0     0.0    5.0     8.0    15.0   3  39.5    35.5
...tries.g_entry[86].completion_q[1]$_DFF_P_    87.0    22.1   102.6     0.0    6.3     8.0    15.0   2  39.1    31.4
u_entries.g_entry[23].active_q[5]$_DFF_P_       87.0    21.1   101.5     0.0    5.9     8.0    15.0   2  37.8    30.4
...ries.g_entry[94].fault_index_q[2]$_DFF_P_    82.3    28.5   101.5     0.0    5.9     8.0    15.0   3  37.6    33.0
u_entries.g_entry[66].written_q[2]$_DFF_P_      82.4    38.4   102.8     0.0    5.3     8.0    15.0   2  31.8    36.5
u_entries.g_entry[65].active_q[0]$_DFF_P_       83.6    27.4   100.7     0.0    6.2     8.0    15.0   2  31.6    27.8
...tries.g_entry[52].completion_q[4]$_DFF_P_    83.9    39.6   102.6     0.0    6.8     8.0    15.0   2  31.3    37.3
u_entries.g_entry[79].written_q[0]$_DFF_P_      83.2    36.8   106.2    -4.1    5.1     8.0    15.0   2  30.6    35.5
...tries.g_entry[22].completion_q[6]$_DFF_P_    85.3    35.3   102.5     0.0    6.6     8.0    15.0   2  28.9    32.4
u_entries.fault_vec[42]$_SDFF_PP0_              88.1    35.5    99.0     0.0    5.2     8.0    15.0   2  28.8    40.1
u_entries.g_entry[52].valid_q$_SDFF_PP0_        83.6    30.8    96.0     0.0    4.2     8.0    15.0   2  28.2    34.3
trim_mask[10]$_SDFF_PP0_                        86.9    31.2    96.2     0.0    5.1     8.0    15.0   2  28.0    36.8
...tries.g_entry[80].completion_q[5]$_DFF_P_    86.5    31.8   102.7     0.0    6.7     8.0    15.0   2  27.7    28.6
trim_mask[49]$_SDFF_PP0_                        83.4    30.9    95.6     0.0    4.9     8.0    15.0   2  27.6    33.5
u_entries.g_entry[79].valid_q$_SDFF_PP0_        86.7    31.6   107.6    -4.1    5.6     8.0    15.0   2  27.5    28.8
u_entries.fault_vec[2]$_SDFF_PP0_               87.0    30.6    95.8     0.0    4.9     8.0    15.0   2  27.4    36.3
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Memory inputs (three endpoints):

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
g_port[0].u_status_ram.u_macro                  84.0    55.6   111.3     0.0   50.0     8.0    15.0   2  71.6    41.9
g_port[2].u_status_ram.u_macro                  83.6    46.3   108.1     0.0   50.0     8.0    15.0   3  64.1    27.9
g_port[1].u_status_ram.u_macro                  88.2    67.6   108.2    -2.3   50.0     8.0    15.0   2  52.6    44.4
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Writeback ports:

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
g_port[0].u_writeback.write_data[50]$_DFF_P_    87.0    11.0   103.9     0.0    5.7     8.0    25.0   6  72.6    43.0
g_port[0].u_writeback.write_data[52]$_DFF_P_    87.0    10.9   103.9     0.0    5.6     8.0    25.0   6  72.0    42.4
g_port[0].u_writeback.write_data[51]$_DFF_P_    87.0    10.7   103.9     0.0    5.7     8.0    25.0   6  71.8    42.0
g_port[0].u_writeback.write_data[2]$_DFF_P_     87.0    11.8   104.7     0.0    6.0     8.0    25.0   5  64.0    34.1
g_port[0].u_writeback.write_data[0]$_DFF_P_     87.0    11.8   104.7     0.0    5.7     8.0    25.0   5  63.8    34.3
g_port[0].u_writeback.write_data[3]$_DFF_P_     87.0    11.3   105.4     0.0    6.2     8.0    25.0   5  62.2    30.9
g_port[0].u_writeback.write_data[19]$_DFF_P_    87.0    11.5   105.6     0.0    6.2     8.0    25.0   5  61.8    30.5
g_port[0].u_writeback.write_data[27]$_DFF_P_    87.0    11.2   103.0     0.0    5.3     8.0    25.0   5  61.7    33.7
g_port[0].u_writeback.write_data[8]$_DFF_P_     87.0    11.1   105.9     0.0    6.4     8.0    25.0   5  61.5    29.4
g_port[0].u_writeback.write_data[24]$_DFF_P_    87.0    11.2   105.7     0.0    6.3     8.0    25.0   5  61.5    29.8
g_port[0].u_writeback.write_data[54]$_DFF_P_    87.0    11.1   102.4     0.0    5.0     8.0    25.0   5  61.3    34.1
g_port[0].u_writeback.write_data[5]$_DFF_P_     87.0    11.3   104.1     0.0    5.7     8.0    25.0   5  61.2    31.7
g_port[0].u_writeback.write_data[25]$_DFF_P_    87.0    11.0   105.7     0.0    6.4     8.0    25.0   5  61.0    28.9
g_port[0].u_writeback.write_data[28]$_DFF_P_    87.0    11.1   103.2     0.0    5.3     8.0    25.0   5  61.0    32.7
g_port[0].u_writeback.write_data[4]$_DFF_P_     87.0    11.1   102.2     0.0    5.0     8.0    25.0   5  60.9    33.8
g_port[0].u_writeback.write_data[33]$_DFF_P_    87.0    10.9   102.9     0.0    5.2     8.0    25.0   5  60.9    32.7
g_port[0].u_writeback.write_data[6]$_DFF_P_     87.0    11.0   102.3     0.0    5.0     8.0    25.0   5  60.6    33.4
g_port[0].u_writeback.write_data[34]$_DFF_P_    87.0    10.9   102.9     0.0    5.1     8.0    25.0   5  60.6    32.4
g_port[0].u_writeback.write_data[55]$_DFF_P_    87.0    10.8   102.4     0.0    5.0     8.0    25.0   5  60.5    32.9
g_port[0].u_writeback.write_data[31]$_DFF_P_    87.0    10.9   103.0     0.0    5.1     8.0    25.0   5  60.4    32.2
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Other input ports (spine):

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
u_dispatch.vstart_q[20]$_DFF_P_                 87.0    15.2   100.8     0.0    5.7     8.0    15.0   4  63.4    51.2
u_dispatch.vstart_q[22]$_DFF_P_                 87.0    14.4   101.5     0.0    6.0     8.0    15.0   4  61.7    47.7
u_dispatch.vstart_q[27]$_DFF_P_                 87.0    15.1   100.8     0.0    5.7     8.0    15.0   4  61.5    49.2
u_dispatch.vstart_q[29]$_DFF_P_                 87.0    13.1   100.7     0.0    5.6     8.0    15.0   4  60.5    46.3
u_dispatch.vl_q[26]$_DFF_P_                     87.0    14.3   101.3     0.0    6.4     8.0    15.0   4  59.9    45.5
u_dispatch.vl_q[21]$_DFF_P_                     87.0    12.6   101.7     0.0    6.0     8.0    15.0   4  58.3    42.3
u_dispatch.vl_q[4]$_DFF_P_                      87.0    12.4   102.0     0.0    6.0     8.0    15.0   4  57.4    40.8
u_dispatch.vl_q[1]$_DFF_P_                      87.0    13.5   101.8     0.0    5.9     8.0    15.0   4  55.8    40.6
u_dispatch.vstart_q[19]$_DFF_P_                 87.0    14.0   100.8     0.0    5.5     8.0    15.0   4  55.5    42.2
u_dispatch.vl_q[8]$_DFF_P_                      87.0    13.5   101.3     0.0    5.8     8.0    15.0   4  55.0    40.4
u_dispatch.vl_q[5]$_DFF_P_                      87.0    12.5   101.4     0.0    5.7     8.0    15.0   4  54.8    39.2
u_dispatch.vl_q[3]$_DFF_P_                      87.0    12.6   101.8     0.0    6.0     8.0    15.0   4  54.7    38.5
u_dispatch.vstart_q[17]$_DFF_P_                 87.0    12.9   102.3     0.0    6.3     8.0    15.0   4  54.3    37.7
u_dispatch.vl_q[0]$_DFF_P_                      87.0    12.8   102.6     0.0    6.3     8.0    15.0   4  54.1    37.1
u_dispatch.vstart_q[26]$_DFF_P_                 87.0    14.0   101.3     0.0    6.3     8.0    15.0   4  54.1    39.5
u_dispatch.vstart_q[7]$_DFF_P_                  87.0    13.6   101.4     0.0    5.9     8.0    15.0   4  54.1    39.5
u_dispatch.vstart_q[4]$_DFF_P_                  87.0    13.0   102.0     0.0    5.9     8.0    15.0   4  54.0    38.1
u_dispatch.slot_tag[22]$_DFF_P_                 87.0    15.9   102.2     0.0    6.3     8.0    15.0   4  54.0    40.5
u_dispatch.vstart_q[2]$_DFF_P_                  87.0    12.7   102.5     0.0    6.4     8.0    15.0   4  54.0    36.8
u_dispatch.vl_q[7]$_DFF_P_                      87.0    13.2   101.3     0.0    5.9     8.0    15.0   4  53.9    38.9
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Register to register:

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
g_port[1].u_status_ram.u_macro                  88.2    71.8   108.2    -2.3   50.0     8.0    15.0   3  59.9    56.1
g_port[1].u_writeback.write_data[19]$_DFF_P_    87.0    25.3   104.8     0.0    5.8     8.0    25.0   4  51.9    35.7
g_port[1].u_writeback.write_data[22]$_DFF_P_    87.0    23.4   103.9     0.0    5.3     8.0    25.0   4  51.9    35.2
g_port[1].u_writeback.write_data[8]$_DFF_P_     87.0    23.3   102.7     0.0    5.0     8.0    25.0   4  51.6    36.4
g_port[1].u_writeback.write_data[15]$_DFF_P_    87.0    23.1   103.8     0.0    5.5     8.0    25.0   4  51.5    34.4
g_port[2].u_writeback.write_data[12]$_DFF_P_    87.0    24.1   103.1     0.0    5.2     8.0    25.0   4  51.3    36.1
g_port[2].u_writeback.write_data[17]$_DFF_P_    87.0    22.9   103.7     0.0    5.4     8.0    25.0   4  51.2    34.1
g_port[2].u_writeback.write_data[50]$_DFF_P_    87.0    23.2   103.4     0.0    5.4     8.0    25.0   4  51.1    34.6
g_port[2].u_writeback.write_data[55]$_DFF_P_    87.0    23.4   103.4     0.0    5.4     8.0    25.0   4  51.1    34.7
g_port[1].u_writeback.write_data[54]$_DFF_P_    87.0    23.3   103.8     0.0    5.7     8.0    25.0   4  50.9    33.8
g_port[1].u_writeback.write_data[62]$_DFF_P_    87.0    22.9   102.8     0.0    5.1     8.0    25.0   4  50.9    35.0
g_port[1].u_writeback.write_data[51]$_DFF_P_    87.0    22.8   103.0     0.0    5.2     8.0    25.0   4  50.9    34.5
g_port[1].u_writeback.write_data[14]$_DFF_P_    87.0    22.6   102.6     0.0    5.0     8.0    25.0   4  50.9    34.8
g_port[2].u_writeback.write_data[58]$_DFF_P_    87.0    23.9   103.5     0.0    5.4     8.0    25.0   4  50.8    34.9
g_port[1].u_writeback.write_data[26]$_DFF_P_    87.0    23.5   104.8     0.0    5.8     8.0    25.0   4  50.6    32.6
g_port[2].u_writeback.write_data[15]$_DFF_P_    87.0    23.7   102.9     0.0    5.2     8.0    25.0   4  50.4    35.0
g_port[2].u_writeback.write_data[27]$_DFF_P_    87.0    24.1   103.7     0.0    5.5     8.0    25.0   4  50.4    34.4
g_port[2].u_writeback.write_data[34]$_DFF_P_    87.0    22.7   103.7     0.0    5.4     8.0    25.0   4  50.3    33.0
g_port[2].u_writeback.write_data[56]$_DFF_P_    87.0    23.2   103.4     0.0    5.5     8.0    25.0   4  50.3    33.8
g_port[1].u_writeback.write_data[18]$_DFF_P_    87.0    24.0   103.6     0.0    5.4     8.0    25.0   4  50.3    34.4
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

3. Top
======

3.1 Counts
----------

Top run 21 is the top of release 1.1's flow rebuilt on lane run 16's
views at 8 flow threads (``make top``). Its tree step inserted 1,502 hold
buffers, as top run 20's did. The extended count adds the clock delay
buffers that the clock balance puts ahead of register groups
(``clock_balance_buffer_N``, ``BUFx4_ASAP7_75t_L``), which top run 20 also
held. The table counts the delay cells of top run 21 after the tree step
and after global routing, and those of top run 20's final database by the
previous count.

==========================  ===========  ============  ============
Class                       Tree step    Global route  Run 20 final
==========================  ===========  ============  ============
Clock delay buffers         48           48            not counted
Scan shift                  739          776           848
Lane inputs                 0            220           1,689
Other input ports (spine)   727          727           727
Register to register        36           241           241
Total                       1,550        2,012         3,505
==========================  ===========  ============  ============

3.2 Terms at the tree step
--------------------------

The median terms at FF after the tree step follow, with the flow's repair
margin of 10 ps. The top's flow constraints add 11 ps of hold uncertainty
at the lanes' clock pins, which counts only for the lane inputs.

   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Class          Endpoints  Launch  Data    Capture CRPR    Library Uncert. Flow    Bare    Cells
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======
   scan                 620   177.2    30.9   201.7   -20.0     5.0     8.0    10.0    13.7    16.2
   spine                128   185.2    13.2   195.2     0.0     4.7     8.0    10.0   -11.5    71.1
   other                 32   242.3    26.8   272.6     0.0     5.0     8.0    10.0   -19.6    46.5
   =============  =========  ======  ======  ======  ======  ======  ======  ======  ======  ======


3.3 Causes
----------

The spine class is the dispatch input registers (``u_dispatch_input``).
Their data leaves at the reference register's early arrival (185.2 ps at
FF) and is captured up to 56 ps later (241.4 ps on ``slot_vstart``).
These registers hang on the east foot branch of the top's tree, which
``flow/top/clock_balance.tcl`` brings to the middle of the skew window with
eight clock delay buffers at its root (541.9 ps at SS against a vclk mean
of about 507 ps). The window is set by the lanes' own clock paths, so its
middle lies after the mean. With 11 to 13 ps of data path, the 8 ps
uncertainty, 5 ps of library hold time and the 10 ps margin, the worst
dispatch inputs took eight ``BUFx2`` each. The hold repair here undoes a
delay that the tree's own balance put in.

The scan class at the top is shift paths between branches of the tree. In
the worst rows the launching register is on an early branch (172 ps) and
the capturing register on the east foot branch (242 ps), with no common
clock path to give back. At the median the bare slack (+13.7 ps) covers
the 10 ps margin, and most scan endpoints take one buffer.

The register-to-register class at the tree step is the ``cfg_clk``
registers of the configuration slave, launched at 242 ps and captured up
to 31 ps later. Global routing adds 205 cells to this class.

The lane inputs need no repair at the tree step. The class appears at
global routing (220 cells in run 21, 462 buffers were added in total at
that stage in run 20) and takes most of its cells in the ECO (1,541 hold
buffers in run 20). The clock balance raises the low edge of the window by
40 ps because routed, the top's registers came up to 40 ps earlier than
the placement estimate while the lanes' registers kept their arrival (the
comment in ``clock_balance.tcl`` gives top run 13's figures). Data from
the top's registers into the lanes then arrives earlier after routing than
the tree step saw, and the 19 ps hold uncertainty at the lanes' clock pins
(8 ps plus the 11 ps margin for the lane view's error) comes on top. Each
such input takes several ``BUFx2``.

As at the lane, every hold buffer of the top is a ``BUFx2_ASAP7_75t_R``,
so each class that needs more than 18 ps of delay takes a chain.

3.4 Worst endpoints at the tree step
------------------------------------

The tables give the 20 endpoints of each class with the most delay cells
on their worst hold path after the tree step, at FF. The clock class is
charged to no data path.
scan, worst 20 by delay cells

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
u_commit/entry_vstart_q[13][2]$_DFFE_PP_       171.9    32.6   241.6     0.0    4.8     8.0    10.0   5  63.5    13.6
u_commit/entry_vstart_q[12][8]$_DFFE_PP_       172.0    33.4   242.6     0.0    5.1     8.0    10.0   5  62.8    12.6
u_dispatch_input/slot_vstart[24]$_DFF_P_       171.8    30.2   241.6     0.0    4.8     8.0    10.0   5  62.6    10.2
u_commit/entry_vstart_q[14][8]$_DFFE_PP_       171.9    32.5   242.7     0.0    5.1     8.0    10.0   5  62.1    10.8
u_commit/entry_vstart_q[12][5]$_DFFE_PP_       172.0    32.3   242.2     0.0    4.9     8.0    10.0   5  62.1    11.3
u_dispatch_input/slot_vstart[8]$_DFF_P_        172.4    32.9   242.3     0.0    5.0     8.0    10.0   5  61.5    11.4
u_restart/restart_element[7]$_SDFFE_PP0P_      185.2   570.7   272.8     0.0   -4.2     8.0    10.0   2  54.9    38.6
g_lane[6].u_segment/head_vstart[4]$_DFF_P_     178.7    34.7   189.9    -5.5    4.8     8.0    10.0   3  52.2    68.3
u_dispatch_input/slot_vstart[35]$_DFF_P_       171.8    33.5   241.4     0.0    4.8     8.0    10.0   4  51.8     2.8
u_commit/entry_vstart_q[6][2]$_DFFE_PP_        171.5    33.1   242.4     0.0    5.0     8.0    10.0   4  51.3     0.4
u_commit/entry_vstart_q[5][0]$_DFFE_PP_        171.9    33.8   242.0     0.0    5.0     8.0    10.0   4  51.1     1.8
u_commit/entry_vstart_q[7][7]$_DFFE_PP_        171.4    32.0   242.1     0.0    4.9     8.0    10.0   4  51.0    -0.6
u_commit/entry_vstart_q[6][5]$_DFFE_PP_        172.0    33.5   242.2     0.0    5.0     8.0    10.0   4  51.0     1.3
u_commit/entry_vstart_q[9][1]$_DFFE_PP_        167.1    33.7   240.6     0.0    4.5     8.0    10.0   3  41.1   -11.3
u_commit/entry_vstart_q[30][0]$_DFFE_PP_       214.7    34.4   190.1     0.0    4.8     8.0    10.0   3  40.8    87.1
u_commit/entry_vstart_q[35][3]$_DFFE_PP_       189.6    31.3   190.1   -13.1    5.0     8.0    10.0   3  40.7    71.7
u_commit/entry_vstart_q[1][6]$_DFFE_PP_        172.4    33.3   189.8   -16.3    4.8     8.0    10.0   3  40.6    60.1
u_commit/entry_vstart_q[8][6]$_DFFE_PP_        166.9    33.5   241.8     0.0    5.0     8.0    10.0   3  40.5   -13.9
u_commit/entry_vstart_q[29][2]$_DFFE_PP_       215.0    33.4   189.8     0.0    4.8     8.0    10.0   3  40.5    86.3
u_commit/entry_vstart_q[26][0]$_DFFE_PP_       214.8    32.7   189.9     0.0    4.8     8.0    10.0   3  40.2    85.0
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Other input ports (spine):

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
u_dispatch_input/slot_vstart[29]$_DFF_P_       185.2    11.0   241.4     0.0    4.6     8.0    10.0   8  95.8    37.9
u_dispatch_input/slot_vstart[27]$_DFF_P_       185.2    10.9   241.4     0.0    4.6     8.0    10.0   8  95.7    37.8
u_dispatch_input/slot_vstart[31]$_DFF_P_       185.2    10.8   241.4     0.0    4.6     8.0    10.0   8  95.6    37.6
u_dispatch_input/slot_vstart[35]$_DFF_P_       185.2    10.6   241.4     0.0    4.7     8.0    10.0   8  94.7    36.4
u_dispatch_input/slot_vstart[24]$_DFF_P_       185.2    10.8   241.6     0.0    4.6     8.0    10.0   8  94.5    36.4
u_dispatch_input/slot_vl[31]$_DFF_P_           185.2    10.6   242.8     0.0    5.0     8.0    10.0   8  94.4    34.5
u_dispatch_input/slot_vl[32]$_DFF_P_           185.2    10.8   242.7     0.0    5.0     8.0    10.0   8  94.3    34.7
u_dispatch_input/slot_vstart[10]$_DFF_P_       185.2    10.7   241.7     0.0    4.7     8.0    10.0   8  94.1    35.8
u_dispatch_input/slot_vl[33]$_DFF_P_           185.2    10.6   242.8     0.0    5.0     8.0    10.0   8  94.1    34.1
u_dispatch_input/slot_vl[27]$_DFF_P_           185.2    10.5   242.8     0.0    5.0     8.0    10.0   8  94.1    34.0
u_dispatch_input/slot_vl[28]$_DFF_P_           185.2    10.5   242.8     0.0    5.0     8.0    10.0   8  93.9    33.9
u_dispatch_input/slot_vl[37]$_DFF_P_           185.2    10.6   242.2     0.0    4.9     8.0    10.0   8  93.9    34.6
u_dispatch_input/slot_vl[26]$_DFF_P_           185.2    10.5   241.9     0.0    4.8     8.0    10.0   8  93.9    35.0
u_dispatch_input/slot_vl[29]$_DFF_P_           185.2    10.6   242.6     0.0    5.0     8.0    10.0   8  93.7    33.9
u_dispatch_input/slot_vl[25]$_DFF_P_           185.2    10.5   241.9     0.0    4.8     8.0    10.0   8  93.6    34.6
u_dispatch_input/slot_vl[34]$_DFF_P_           185.2    10.6   242.5     0.0    5.0     8.0    10.0   8  93.6    34.0
u_dispatch_input/slot_vstart[18]$_DFF_P_       185.2    10.5   241.7     0.0    4.7     8.0    10.0   8  93.4    34.8
u_dispatch_input/slot_vl[30]$_DFF_P_           185.2    10.5   242.6     0.0    5.0     8.0    10.0   8  93.4    33.6
u_dispatch_input/slot_vl[36]$_DFF_P_           185.2    10.5   242.2     0.0    5.0     8.0    10.0   8  93.3    33.9
u_dispatch_input/slot_vstart[6]$_DFF_P_        185.2    10.5   241.7     0.0    4.7     8.0    10.0   8  93.3    34.7
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

Register to register:

============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
Endpoint                                      Launch  Data    Capture CRPR    Lib.   Uncert. Flow    Cells  Slack
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======
u_dispatch_input/slot_valid[2]$_SDFF_PP0_      185.2    35.2   194.4     0.0    4.2     8.0    10.0   4  49.2    62.9
u_config.write_word_q[2]$_DFFE_PP_             242.3    23.6   273.6     0.0    5.4     8.0    10.0   4  47.4    26.3
u_config.address_held_q$_SDFFE_PP0P_           242.3    23.4   272.2     0.0    5.0     8.0    10.0   4  47.4    27.8
u_config.data_held_q$_SDFFE_PP0P_              242.3    22.6   273.4     0.0    5.3     8.0    10.0   4  47.3    25.5
u_config.write_data_q[2]$_DFFE_PP_             242.3    23.8   273.2     0.0    5.3     8.0    10.0   4  47.1    26.8
u_config.write_word_q[9]$_DFFE_PP_             242.3    23.7   273.8     0.0    5.4     8.0    10.0   4  46.9    25.7
u_config.write_data_q[1]$_DFFE_PP_             242.3    23.6   272.0     0.0    4.9     8.0    10.0   4  46.8    27.9
u_config.write_word_q[0]$_DFFE_PP_             242.3    23.6   272.5     0.0    5.0     8.0    10.0   4  46.8    27.2
u_config.write_word_q[8]$_DFFE_PP_             242.3    23.2   272.6     0.0    5.0     8.0    10.0   4  46.8    26.7
u_config.write_word_q[4]$_DFFE_PP_             242.3    23.2   273.9     0.0    5.4     8.0    10.0   4  46.7    25.0
u_config.write_word_q[7]$_DFFE_PP_             242.3    23.3   273.8     0.0    5.4     8.0    10.0   4  46.7    25.2
u_config.write_word_q[5]$_DFFE_PP_             242.3    23.3   272.6     0.0    5.1     8.0    10.0   4  46.7    26.7
u_config.write_data_q[0]$_DFFE_PP_             242.3    23.7   273.3     0.0    5.3     8.0    10.0   4  46.7    26.0
u_config.write_word_q[6]$_DFFE_PP_             242.3    23.3   272.6     0.0    5.0     8.0    10.0   4  46.6    26.6
u_config.write_strobe_q$_DFFE_PP_              242.3    23.3   272.2     0.0    5.0     8.0    10.0   4  46.6    27.0
u_config.write_word_q[1]$_DFFE_PP_             242.3    23.4   273.7     0.0    5.4     8.0    10.0   4  46.5    25.2
u_config.write_word_q[3]$_DFFE_PP_             242.3    23.1   272.7     0.0    5.1     8.0    10.0   4  46.5    26.1
u_dispatch_input/duplicate_event$_SDFF_PP0_    185.2    39.7   194.6     0.0    4.7     8.0    10.0   3  39.5    57.1
u_config.bvalid_q$_SDFFE_PP0P_                 242.3    29.8   273.3     0.0    5.3     8.0    10.0   3  33.8    19.4
u_counters.clear_seen_q$_DFF_P_                241.5    45.3   213.6     0.0    4.9     8.0    10.0   2  30.4    90.8
============================================  ======  ======  ======  ======  =====  ======  ======  =====  ======

4. Fixes that follow
====================

The first attempt takes two fixes from these causes:

* hold repair with the HB delay cells at both levels, in every stage that
  repairs hold (``flow/common/delay_cells.tcl``), for the chains of the
  writeback, spine, register and lane input classes,
* the top's east foot branch brought to the vclk mean instead of the middle
  of the skew window, so that the dispatch input registers are clocked at
  the mean.

The scan class and the lane inputs' margin are left as they are in this
attempt.
