.. ===========================================================================
.. runs.rst  Table of implementation runs
.. ===========================================================================

====
Runs
====

1. Lane partition
=================

Each row is one run of the lane flow. Slacks are at the slow corner for
setup and over both corners for hold, with the parasitics of the stage
reached. Overflow is the global router's total, and area is the design
area with the three memories. The records beside this file give the cause
and fix of each run.

===  =================  ======  ======  ======  ========  =====  =========  ==============================
Run  Stage reached      WNS ps  TNS ps  Hold    Overflow  DRC    Area um2   Record
===  =================  ======  ======  ======  ========  =====  =========  ==============================
01   detailed place     -974    -1.3e6  n/a     n/a       n/a    5,388      ``lane_r01_first_place.rst``
02   global route       -8.3    -47     +14.8   16,875    n/a    5,713      ``lane_r02_clock_trunks.rst``
03   global route       +21.6   0       +14.8   1,733     n/a    5,396      ``lane_r02_clock_trunks.rst``
04   clock tree         +21.6   0       +14.8   n/a       n/a    5,396      stopped, RTL and SDC changed
05   placement gate     n/a     n/a     n/a     n/a       n/a    5,345      ``lane_r05_placed_check.rst``
06   detailed route     +11.2   0       0 viol  0         1,815  5,706      ``lane_r06_full_flow.rst``
07   GDS, sign-off      -82.4   -774    -1.1    0         0      5,722      ``lane_r07_aligned_macros.rst``
08   ECO, sign-off      +10.3   0       +10.9   0         0      5,741      ``lane_r07_aligned_macros.rst``
09   GDS                -79.1   -363    +8.2    0         0      5,188      ``lane_r09_gate_copies.rst``
10   ECO, sign-off      +4.6    0       +7.5    0         2      5,198      ``lane_r09_gate_copies.rst``
11   ECO, sign-off      -12.0   -41     +4.7    0         0      5,193      ``release_r01_clean_rebuild.rst``
12   ECO, timing        -13.1   -172    +12.0   0         n/a    n/a        ``lane_r13_eco_margins.rst``
13   ECO, sign-off      +15.7   0       +2.3    0         0      5,154      ``lane_r13_eco_margins.rst``
14   ECO, sign-off      +15.7   0       +2.3    0         0      5,154      ``release_r02_rebuild.rst``
15   ECO, sign-off      +15.7   0       +2.3    0         0      5,154      ``release_r03_rebuild.rst``
16   ECO, views         +8.3    0       +2.3    0         n/a    5,154      ``hold_r01_causes.rst``
17   ECO, sign-off      +15.1   0       +11.7   0         0      5,109      ``hold_r02_delay_cells.rst``
18   ECO, timing        +24.4   0       +3.2    0         n/a    n/a        ``hold_r03_scan_order.rst``
19   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r04_rebuild.rst``
20   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r05_rebuild.rst``
21   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r06_rebuild.rst``
22   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r06_rebuild.rst``
23   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r07_rebuild.rst``
24   ECO, sign-off      +24.4   0       +3.2    0         0      5,104      ``release_r08_rebuild.rst``
25   ECO, sign-off      +22.5   0       +9.2    0         0      5,136      ``release_r09_repairs.rst``
26   ECO, sign-off      +26.8   0       +11.5   0         0      5,138      ``release_r10_trunks.rst``
===  =================  ======  ======  ======  ========  =====  =========  ==============================

Run 06's slacks and area are from global route, and its DRC count is the
detailed router's at its ninth pass, where it had stalled. Run 07's figures
are sign-off's, with extracted parasitics, before the ECO stage. Runs 09 and
10 have 112 entries and the 55.08 x 172.8 um outline. Run 09's figures are
the flow's final report, and run 10's are sign-off's. Its DRC count is the
kit deck's markers beyond a stock block, and its router left none.
Run 11 is the lane of the clean rebuild from commit ``c6a9b04``, with
sign-off's figures. Runs 12 and 13 carry the head select and mask clear of
commit ``c0cab60``. Run 12's figures are sign-off's timing alone, and run 13
is run 12's routed database through the ECO with wider margins, with every
sign-off check run (SIGNOFF PASS). Run 14 is the lane of the release
rebuild from commit ``bfc213e``, which repeats run 13 to the last digit.
Run 15 is the lane of the rebuild of commit ``f7a43b0``, whose routed
database and timing views are run 14's to the byte. Run 16 rebuilds the
flow of commit ``638d8a8`` on a new machine, with the same delay cells as
run 15 in every class, and its figures are the flow's final report. Run
17 takes run 16's placement through the hold repair with delay cells, with
every sign-off check run outside the checkout. Run 18 adds the scan order
after the tree on run 16's placement, and its figures are the flow's final
report. Run 19 is the lane of the rebuild of commit ``727d9b5``,
whose final GDS has run 18's checksum. Run 20 is the lane of the
rebuild for release 1.2, with run 19's sign-off figures, cells and delay
cells. Runs 21 and 22 are the lanes of the rebuilds of commits ``018e376``
and ``13d9f61`` from empty folders, equal to the byte in their final GDS
and timing views, with run 20's sign-off figures. Run 23 is the lane of the
rebuild of commit ``7d8e66f``, with run 22's sign-off figures. Run 24 is the
lane of release 1.4's ``make signoff`` of commit ``1c30c88`` from an empty
folder, whose final GDS has run 22's checksum.

2. Top level
============

Each row is one run of the top flow. Runs 1 to 5 used a scratch abstract of
the lane outline with an invented lane timing view. Runs 6 to 8 used the
lane's views written from its clock tree stage, run 9 its early views
written from its placement, and runs 10 and 11 its routed views. Figures
up to run 9 are the flow's estimates.

===  =================  ======  ======  ======  ========  =====  =========  ==================================
Run  Stage reached      WNS ps  TNS ps  Hold    Overflow  DRC    Area um2   Record
===  =================  ======  ======  ======  ========  =====  =========  ==================================
01   power grid         n/a     n/a     n/a     n/a       n/a    n/a        ``top_r01_grid.rst``
02   global place       -0.5    n/a     n/a     n/a       n/a    2,539      ``top_r02_place.rst``
03   clock tree         n/a     n/a     -176    n/a       n/a    n/a        ``top_r03_clock.rst``
04   clock tree         n/a     n/a     n/a     n/a       n/a    n/a        ``top_r04_balance.rst``
05   detailed route     n/a     n/a     n/a     0         3      n/a        ``top_r05_route.rst``
06   clock tree         -1454   n/a     -7219   n/a       n/a    n/a        ``top_r06_scan_enable.rst``
07   clock tree         +11.4   n/a     +5.0    n/a       n/a    n/a        ``top_r07_lane_alignment.rst``
08   global route       n/a     n/a     n/a     0         n/a    2,882      ``top_r08_trunk_guides.rst``
09   ECO, routed        +11.6   0       +2.6    0         0      4,088      ``top_r09_early_views.rst``
10   GDS, sign-off      -17.5   -39.5   -10.0   0         0      3,395      ``top_r10_final_views.rst``
11   GDS, sign-off      -27.2   -213    -18.7   0         0      3,301      ``top_r11_clock_balance.rst``
12   ECO, sign-off      +5.8    0       +5.1    0         0      3,279      ``release_r01_clean_rebuild.rst``
13   ECO, sign-off      -12.6   -23     +10.0   0         n/a    n/a        ``top_r13_lane_tree.rst``
14   ECO, sign-off      +5.6    0       +9.6    0         0      3,074      ``top_r13_lane_tree.rst``
15   ECO, timing        +1.1    0       +9.3    0         n/a    n/a        ``top_r15_clock_eco.rst``
16   ECO, sign-off      +10.0   0       +2.7    0         0      3,127      ``top_r16_integration.rst``
17   ECO, sign-off      +13.0   0       +10.0   0         0      3,211      ``release_r02_rebuild.rst``
18   ECO, sign-off      +0.1    0       +7.0    0         0      3,171      ``trunk_r02_top_pass.rst``
19   ECO, sign-off      +11.7   0       +10.0   0         0      3,214      ``trunk_r03_pin_clearance.rst``
20   ECO, sign-off      +11.7   0       +10.0   0         0      3,214      ``release_r03_rebuild.rst``
21   ECO, timing        +11.7   0       +10.0   0         n/a    3,214      ``hold_r01_causes.rst``
22   ECO, timing        +8.9    0       +9.8    0         n/a    3,151      ``hold_r02_delay_cells.rst``
23   ECO, timing        +17.8   0       +9.8    0         n/a    n/a        ``hold_r03_scan_order.rst``
24   ECO, timing        +21.2   0       +4.7    0         n/a    n/a        ``hold_r03_scan_order.rst``
25   ECO, sign-off      +14.0   0       +10.1   0         0      3,110      ``release_r04_rebuild.rst``
26   ECO, timing        +5.0    0       +7.6    0         n/a    n/a        ``top_r26_leaf_reach.rst``
27   ECO, timing        +6.0    0       +7.6    0         n/a    n/a        ``top_r26_leaf_reach.rst``
28   ECO round 1        +5.0    0       +7.7    0         n/a    n/a        ``top_r28_eco_round2.rst``
29   ECO round 2 route  +5.0    0       +7.7    0         n/a    n/a        ``release_r05_rebuild.rst``
30   ECO, sign-off      +5.0    0       +7.6    0         0      3,110      ``release_r05_rebuild.rst``
31   ECO round 2 route  +5.0    0       +7.7    0         n/a    n/a        ``release_r05_rebuild.rst``
32   ECO, sign-off      +5.0    0       +7.6    0         0      3,110      ``release_r06_rebuild.rst``
33   swaps, timing      +20.2   0       +7.6    0         n/a    n/a        ``top_r33_eco_vt.rst``
34   swaps, sign-off    +20.2   0       +7.6    0         0      3,110      ``release_r06_rebuild.rst``
35   route trials       n/a     n/a     n/a     n/a       n/a    n/a        ``top_r35_pin_not_visited.rst``
36   ECO v2, route      +20.2   0       +7.6    n/a       4      n/a        ``top_r36_head_timer_eco.rst``
37   swaps, sign-off    +20.2   0       +7.6    0         0      3,110      ``release_r07_rebuild.rst``
38   ECO v2, sign-off   +20.3   0       +1.0    0         n/a    n/a        ``top_r36_head_timer_eco.rst``
39   ECO v2, sign-off   +20.2   0       +0.4    0         31     3,161      ``top_r36_head_timer_eco.rst``
40   ECO v2, sign-off   +21.4   0       +6.0    0         0      3,161      ``top_r36_head_timer_eco.rst``
41   swaps, sign-off    +20.2   0       +7.6    0         0      3,110      ``release_r08_rebuild.rst``
42   ECO v2, sign-off   +21.4   0       +6.0    0         0      3,161      ``release_r08_rebuild.rst``
43   swaps, sign-off    +25.9   0       +7.4    0         0      3,102      ``release_r09_repairs.rst``
44   ECO v2, sign-off   +23.3   0       +9.3    0         0      3,154      ``release_r09_repairs.rst``
45   swaps, sign-off    +21.7   0       +7.3    0         0      3,102      ``release_r11_signoff.rst``
46   ECO v2, swaps      +22.5   n/a     -21.6   n/a       n/a    n/a        ``release_r10_trunks.rst``, stopped
47   ECO v2, sign-off   +23.8   0       +5.4    0         0      3,152      ``release_r11_signoff.rst``
48   swaps, sign-off    +26.1   0       +10.1   0         0      3,048      ``release_r12_reset_entry.rst``
49   ECO v2, sign-off   +29.3   0       +5.2    0         0      3,098      ``release_r12_reset_entry.rst``
===  =================  ======  ======  ======  ========  =====  =========  ==================================

Run 02's slack is with ideal clocks. Run 03's hold figure is the worst left
after repair, before the cfg_clk insertion fix. Runs 04 and 05 record no
slack because they ran on the invented lane timing view. Run 06's figures
are the worst left by the repair after the tree, run 07's those after it.
Run 08's detailed routing was stopped in its second pass with 10,177
markers, so it has no DRC count. Run 09's figures are the flow's own
extraction after its ECO stage, on a scratch copy of the lane's early views
whose clock pin and latency were corrected, and its DRC count is the
detailed router's. Runs 10 and 11 ran on the lane's routed views, and
their figures are sign-off's, with extracted parasitics. Their DRC count is
the router's, because the deck was not run. Area is that of the standard
cells, taps included (sign-off's placed cell area for runs 10 and 11).
Run 12 is the top of the clean rebuild from commit ``c6a9b04`` on lane run
11. Runs 13 and 14 are built on lane run 11 with the lanes' own clock tree.
Run 13's DRC was not run, and its area was not recorded, because its sign-off
was stopped before writing its report. Figures from run 12 on are sign-off's after the
ECO stage. Run 15 is run 14's placement through the new clock tree and the
ECO's clock step, with sign-off's timing and clock checks alone. Run 16 is
built whole on lane run 12's views and signed off on lane run 13's. Run 17
is the top of the release rebuild from commit ``bfc213e`` on lane run 14.
Run 18 is the trunk pass of ``trunk_r02_top_pass.rst`` on lane run 14. Its
ECO stage was stopped and later completed, and it was signed off without
the lane's sign-off folder beside it. Run 19 adds the trunk pins' clearance
of the supply pairs (``trunk_r03_pin_clearance.rst``) on run 18's
placement, signed off the same way. Run 20 is the top of the rebuild of
commit ``f7a43b0`` on lane run 15, and its ECO database is run 19's to the
byte. Run 21 rebuilds the flow of commit ``638d8a8`` on lane run 16's views,
with the delay cells and cell area of run 20, and its figures are
sign-off's timing alone.
Run 22 is attempt 1 of the hold recovery on lane run 17's views. Runs 23,
24, 26 and 27 take run 22's or run 25's routed base through changed ECO
stages, with sign-off's timing alone (and its clock check on run 26). Run
25 is the top of the rebuild of commit ``727d9b5`` on lane run 19, whose
sign-off failed only its clock slew check. Runs 28 and 29 take run 25's
base through the ECO in two rounds; their figures are OpenRCX's after the
first round, because the second round's detailed route did not finish
(the machine stopped in run 28, the router failed in run 29). Run 30 is
the top of the rebuild of commit ``058c404`` on lane run 20, with one ECO
round on run 29's base. Run 31 is run 29's first round through a trial of
the second round with every guide rebuilt, stopped in its detailed route.
Run 32 is the top of the rebuild of commit ``018e376`` (release 1.2's
design) from an empty folder on lane run 21, with run 30's figures. Run 33
is run 32's ECO result through trials of the flavour swap pass, the last
with sign-off's slack, clock and electrical checks alone. Run 34 is the
top of the rebuild of commit ``13d9f61`` (release 1.3) on lane run 22,
whose final GDS has run 33's checksum.
Run 35 is the set of route trials on run 34's ECO database that found the
cause of the old second round's failure. Run 36 is the first route trials of
the head timer ECO on an earlier build of run 34, stopped with 16 and then
4 router violations, with the flow's estimated slack after repair. Run 37 is
the top of the rebuild of commit ``7d8e66f`` (release 1.3's design) on lane
run 23, whose final GDS has run 34's checksum. Runs 38 to 40 are the head
timer ECO on run 37. Run 38's figures are the flow's extraction after the
ECO, since its sign-off was stopped after its electrical check failed. Run
39's DRC count is sign-off's M2 shorts, and run 40's figures are sign-off's.
Runs 41 and 42 are release 1.3's top and the head timer ECO on it, built by
release 1.4's ``make signoff`` of commit ``1c30c88`` from an empty folder on
lane run 24; their final GDS files have the checksums of runs 34 and 40.
Run 43 is the top after the reset repairs, on lane run 25, and run 44 the
head timer ECO on it, each signed off in a run of its own
(``release_r09_repairs.rst``). Their area is sign-off's cell area.
Run 45 is the top on lane run 26; its ECO stage's swap pass stopped on
hold in ``release_r10_trunks.rst`` and ran again on the kept ECO result in
``release_r11_signoff.rst``. Run 46 is the head timer ECO on run 45's
first database, which stopped in its swap pass on hold; its setup figure
is that stage's. Run 47 is the head timer ECO on run 45, signed off in the
same ``make signoff``.
Run 48 is the top after the reset entry repair, on lane run 26, and run 49
the head timer ECO on it, built and signed off in one build folder by the
steps of ``make signoff`` run by hand (``release_r12_reset_entry.rst``).
Their area is sign-off's cell area.

3. RTL freeze
=============

RTL freeze is declared at commit ``338d9d0``, the last commit that changed
``rtl/``, after lane runs 09 and 10 and top runs 10 and 11 were built on it.
A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here with that reason.

The changes after the freeze are listed below with their reasons.

.. table:: RTL changes after the freeze

   =========  ==========================  ===============================================
   Commit     Change                      Reason
   =========  ==========================  ===============================================
   c0cab60    Head tag registered in the  Lane run 11 missed setup by 12.0 ps at SS on
              entry arrays as 8 + 16      six paths from ``u_head.head_tag_q[0]`` to the
              one-hot flops               enables of entry 2's clock gate copies. Of the
                                          1,095 ps from the launch clock pin, 144 ps was
                                          clock to output into 20 fF, 263 ps the buffers
                                          that fan the tag out to 112 decoders, 270 ps
                                          the decoder and head select, 252 ps the retire
                                          OR and 160 ps the gate enable
   c0cab60    Faulting element's own      Review finding S2 rested on a rule of the core
              mask bit cleared by the     (interface section 2.3) that only the
              lane before the memory      testbench's source check enforced. The bench
              write and the count         later showed that the report currency rule
                                          already discards a window report in the cycle
                                          that R changes, so the clear is a second guard
                                          (Grison-VROB verification, section 7.1.2)
   684033b    Entries that retire at an   A writeback in the cycle after ``retire_valid``
              edge left out of the        set no WRITEBACK_ERROR; ``test=entries`` fails
              writeback's valid test;     on release 1.4. The ready outputs stayed high
              lane ready outputs gated    in the first cycle of the lanes' reset;
              with ``lane_reset``         ``test=resets`` fails on release 1.4
                                          (``rtl_r01_reset_repairs.rst``)
   82a6ffb    ``disp_ready`` cleared      ``disp_ready`` high in the first cycle of the
              from the synchronised       lanes' reset (``test=resets``); a restart due
              reset; ``restart_valid``    two cycles after an assertion came out without
              cleared with the trim       trim masks (``test=cases``); the counter clear
              registers                   held the asynchronous configuration reset
   beeffec    Counter clear held off by   ``scripts/reset_reach.py`` fails on release 1.4
              a ``cfg_clk`` register of   with 127 flop bits that ``cfg_reset`` reaches
              the configuration reset;    without forcing them
              AXI fields loaded without
              the reset term
   ca4201e    Second stage of each reset  The synchronisers' outputs were sampled by 103
              synchroniser samples the    flop bits (90 behind ``vclk_reset``, 13 behind
              first instead of taking     ``cfg_reset``), which could take one assertion
              the asynchronous set        at different edges; ``make reset-reach-bad``
                                          shows ``scripts/reset_reach.py`` failing on the
                                          former synchroniser
                                          (``rtl_r02_reset_entry.rst``)
   =========  ==========================  ===============================================

4. Clean rebuild
================

``make signoff`` was run once on a fresh clone of commit ``c6a9b04`` with
an empty build folder. It built lane run 11 and top run 12 to GDS and ran
sign-off and the project's checks at both levels in a wall time of 12,973 s
(216 min), recorded in ``release_r01_clean_rebuild.rst``.

The release rebuild ran ``make signoff`` and ``make views`` once on a fresh
clone of commit ``bfc213e`` beside the working checkout. It built lane run
14 and top run 17, both read SIGNOFF PASS, and ``make signoff`` took
13,410 s (224 min) of wall time, recorded in ``release_r02_rebuild.rst``.

The rebuild of commit ``f7a43b0`` ran ``make signoff`` and ``make views``
once on a fresh clone beside the working checkout. It built lane run 15 and
top run 20, recorded in ``release_r03_rebuild.rst``.

The rebuild of commit ``727d9b5`` ran ``make signoff`` once on a fresh
clone beside the working checkout. It built lane run 19 (SIGNOFF PASS) and
top run 25 (SIGNOFF FAIL on clock slew), recorded in
``release_r04_rebuild.rst``.

The rebuild for release 1.2 ran ``make signoff`` on a fresh clone beside
the working checkout, first of commit ``5017b8f`` (lane run 20, and top
run 29, whose ECO failed) and then, in the same clone, of commit
``058c404`` (top run 30), recorded in ``release_r05_rebuild.rst``.

Lane run 25 and top runs 43 and 44 were built in one build folder, empty at
the start, stage by stage on the commits of the repairs after release 1.4.
``make signoff`` of commit ``fd8053a`` in the same clone was stopped in its
lane step, which had begun to route the lane again, and each configuration
was signed off in a run of its own (``release_r09_repairs.rst``).

``make signoff`` of commit ``548e132`` (the build inputs of ``b67238e``) on
a fresh clone with an empty build folder rebuilt lane run 26, top run 45
and top run 47 with their sign-off figures (all three SIGNOFF PASS,
``signoff.csv`` unchanged); the head timer ECO's sign-off ran beside the
script and the hand-off was run again after it, as recorded in
``release_r11_signoff.rst`` section 5.
