.. ===========================================================================
.. integration.rst  Notes for placing vrob in the core
.. ===========================================================================

==================================
Grison-VROB integration notes
==================================

1. Block
========

``vrob`` is a hard block for one big core, placed next to the vector
register file. It measures 532.656 x 242.190 um, routes signals on M1 to M7
less the SoC's M7 bands, and carries its supply on M8 and M9. It holds eight
instances of the hardened lane partition ``vrob_lane`` (55.08 x 172.8 um),
each with three status memories.

The hand-off views of both levels are built by ``make views`` into
``build/handoff/``. They are the lane and the top after the head timer
ECO (section 12): ``make views`` builds the ECO and
calls ``make handoff-release``, which reads the ECO's database and sign-off
folder, and the manifest's header names the database of each level.
``make handoff`` writes them from the routed databases
and sign-off folders already in the build folder, without rebuilding a
level. The reports and the constraints' clock arrivals are taken from each
level's sign-off folder, which must have judged the GDS that is handed over,
so ``make signoff`` comes first. A missing input stops the hand-off.

The figures in this document come from lane run 26, the version 1 top of
top run 48 and the head timer ECO on it, top run 49, signed off on commit
``43d441d`` in one build folder (``runs/release_r12_reset_entry.rst``). All
three read SIGNOFF PASS, flat timing over both levels passes at every
corner, and the yield rules pass (section 11). Each table names its run.
The tables of sections 3, 5, 6, 8, 9 and 10 are printed by
``scripts/doc_tables.py`` from those sign-off folders and step logs and
from a hand-off of version 1 written from them (``make handoff
HANDOFF=build/handoff_v1``). The pin table of section 2 comes from top run
20 and was not measured again. The version 1 top's setup at SS is +26.1 ps,
and its hold at FF +10.1 ps.

The hand-off holds the following files for each level (``LEVEL`` is
``vrob`` or ``vrob_lane``).

.. table:: Hand-off files of one level

   =====================================  ==========================================
   File                                   Contents
   =====================================  ==========================================
   ``LEVEL.gds``                          GDS of the routed database after its ECO
   ``LEVEL.lef``                          abstract: outline, pins with layers,
                                          obstructions
   ``LEVEL_CORNER.lib``                   timing view at SS, TT and FF (``slow``,
                                          ``typical``, ``fast``), each written in its
                                          own session from an SDC without a driving
                                          cell
   ``LEVEL.v``, ``LEVEL.spef``            final netlist and its parasitics
   ``sdc/LEVEL_MODE_CORNER.sdc``          stand-alone constraints of ``func`` and
                                          ``shift`` at SS, TT and FF
   ``reports/``                           sign-off summary, timing, IR drop, DRC,
                                          LVS, yield rules, cell counts, clock
                                          arrivals, SDC comparison
   ``../manifest.tsv``                    every file with its checksum, commit and
                                          run
   =====================================  ==========================================

The top's Liberty views model the whole block as one macro, lanes included.
The top's abstract leaves every reserved M7 band free of obstruction
(section 6).

2. Pins
=======

Every signal pin is on the north or the south edge, on M5, except the two
clock pins on M7. The south edge carries the wide interfaces in the register
file's pin order. Each lane's span starts with its writeback control fields
and ``trim_valid``, followed by one slice per lane-local element ``j``
(element ``8j + L`` of a uop) holding, west to east,
``wb_arith_mask[64L+j]``, ``wb_load_mask[64L+j]``, ``wb_store_mask[64L+j]``
and ``trim_mask[64L+j]``, for ``j`` from 0 to 63. The spans lie as follows
(pin centres, top run 20).

.. table:: South edge, lane spans, M5

   ====  ==================  =================
   Lane  Control fields      Element slices
         (um)                (um)
   ====  ==================  =================
   0     4.72 to 12.11       12.20 to 55.69
   1     65.20 to 72.59      72.68 to 116.17
   2     124.81 to 132.20    132.30 to 175.79
   3     184.86 to 192.25    192.35 to 235.84
   4     245.34 to 252.73    252.83 to 296.32
   5     307.55 to 314.94    315.04 to 358.52
   6     368.03 to 375.42    375.52 to 419.00
   7     430.67 to 438.06    438.16 to 481.64
   ====  ==================  =================

The control fields of a lane run, west to east, ``wb_arith`` valid, ready
and tag, ``wb_load`` valid, ready, tag, fault and fault index, ``wb_store``
in the same order, and ``trim_valid``.

The east end of the south edge and the north edge carry the following
groups, west to east.

.. table:: East end of the south edge and north edge

   ======  ==================  =====  ==================================================
   Edge    Span (um)           Layer  Pins, west to east
   ======  ==================  =====  ==================================================
   south   488.60 to 530.46    M5     ``disp_valid[3:0]``, ``disp_ready``,
                                      ``disp_tag``, ``disp_vstart``, ``disp_vl``,
                                      ``retire_valid[3:0]``, ``retire_tag``,
                                      ``restart_valid``, ``restart_tag``,
                                      ``restart_element``
   north   5.10 to 252.73      M5     ``scan_in`` and ``scan_out`` of chains 4L to
                                      4L + 3 over lane L, alternating, lanes 0 to 4
   north   266.32, 267.34      M7     ``vclk``, ``cfg_clk``
   north   272.41 to 292.96    M5     ``vrst_n``, ``cfg_rst_n``, AXI4-Lite write
                                      address, data and response, then read address
                                      and data
   north   307.93 to 438.06    M5     ``scan_in`` and ``scan_out`` of chains 4L to
                                      4L + 3 over lane L, alternating, lanes 5 to 7
   north   490.00 to 498.92    M5     ``scan_in`` and ``scan_out`` of chains 32 to 35,
                                      ``scan_en``
   ======  ==================  =====  ==================================================

The supply pins are the M9 straps (section 7). The LEF gives every pin's
exact shape.

3. Clocks
=========

``vclk`` runs at 800 MHz. ``cfg_clk`` runs at 400 MHz and is divided from
``vclk`` by two in the SoC's clock controller. Its rising edges must fall
on every second rising edge of ``vclk`` at the block's pins, each within
25 ps of its ``vclk`` edge on either side, because every crossing between
the two clocks is a single-cycle path without a synchroniser. Sign-off
times those crossings with the 25 ps added to the clock uncertainty (63 ps
for setup and 33 ps for hold). The phase of ``cfg_clk`` is not otherwise
signalled to the block. In the shift mode both clocks run at
10 ns and in phase.

Every port budget counts from the mean arrival of the port's clock at the
block's own registers at that corner, not from the clock pin. The SoC must
therefore clock the registers that face the block's ports with the mean
latency of the following table at each corner. A difference comes out of
the port budget on one side or the other. If the SoC clocked those
registers at the block's pin time, the block's inputs would lose the
insertion delay from their hold margin and its outputs from their setup
budget. The skew allowed over the block is the specification's 100 ps.
Sign-off holds the block's own port registers within 62.5 ps of the mean at
SS (5% of the period), and the range column shows where they stand.

.. table:: Register clock latency, top run 48 (sign-off parasitics)

   ===========  ======  ==========  =================
   Clock        Corner  Mean (ps)   Port registers
                                    (ps)
   ===========  ======  ==========  =================
   ``vclk``     SS      502.9       468.9 to 535.4
   ``vclk``     TT      371.7       347.8 to 396.9
   ``vclk``     FF      295.8       276.5 to 321.1
   ``cfg_clk``  SS      500.7       498.4 to 503.8
   ``cfg_clk``  TT      369.1       367.0 to 372.0
   ``cfg_clk``  FF      291.0       288.9 to 293.8
   ===========  ======  ==========  =================

The means are sign-off's. The port register ranges come from the flat
timing script. In run 48 the earliest ``vclk`` port register lies 33.9 ps
before the mean at SS, within sign-off's 62.5 ps. The ``cfg_clk`` registers
are balanced to the ``vclk`` mean within 14 ps at every corner, so the two
clocks' pins must be driven with the same latency, within the 25 ps above.

4. Resets
=========

``vrst_n`` and ``cfg_rst_n`` are active low and may be asserted
asynchronously. Each is released through its own synchroniser, and its
assertion must reach the synchroniser within 1.25 ns. Either can be
asserted alone. Edge 0 is the first rising edge of the domain's clock at
which the reset input is high. The interface specification (section 3.5)
gives the full behaviour, summarised as follows.

.. table:: Reset of one domain alone

   ==============  ==================================================  ========================
   Reset           Effect while asserted                               First transfer after
                                                                       release
   ==============  ==================================================  ========================
   ``vrst_n``      Every uop is removed. ``disp_ready`` and every      dispatch or writeback at
                   ``wb_*_ready`` are low from the second ``vclk``     ``vclk`` edge 4
                   edge after the assertion.
                   No retire, restart or trim is driven. The
                   configuration registers keep their values.
   ``cfg_rst_n``   The configuration registers return to their reset   AXI4-Lite address at
                   values. The AXI4-Lite ready and valid outputs are   ``cfg_clk`` edge 2
                   low from the first ``cfg_clk`` edge after the
                   assertion and a transfer in progress is dropped.
                   Tracking continues with the reset configuration.
   ==============  ==================================================  ========================

A reset of either domain never creates or repeats a counter clear and never
sets an error status bit by itself.

5. Port budgets
===============

The block's port budgets are the specification's, with 38 ps setup and
8 ps hold uncertainty, 5% OCV, a ``BUFx4`` driver and 2 fF on every port.
The outside figure is the time that the SoC's side of the path takes, counted
from the mean register arrival of section 3.

.. table:: Port budgets, functional mode

   ==============================  ===========  =========  =========
   Ports                           Clock        Outside    Inside
   ==============================  ===========  =========  =========
   ``wb_*`` inputs and ready       ``vclk``     500 ps     712 ps
   ``disp_*`` inputs and ready     ``vclk``     680 ps     532 ps
   ``trim_*``                      ``vclk``     560 ps     652 ps
   ``retire_*``, ``restart_*``     ``vclk``     680 ps     532 ps
   ``scan_in``, ``scan_out``       ``vclk``     500 ps     712 ps
   ``axil_*``                      ``cfg_clk``  1,250 ps   1,212 ps
   ``vrst_n``, ``cfg_rst_n``       none         1,250 ps   max delay
   ==============================  ===========  =========  =========

In the shift mode every data port has 4 ns outside at 10 ns.

The hand-off SDC states each budget against the clock alone, for one corner
a file. ``scripts/handoff_sdc.py`` writes it from the committed constraints
and the arrivals that ``scripts/handoff_arrivals.tcl`` measures on
sign-off's layout and parasitics, and it checks their mean against
sign-off's. The committed constraints name the register nearest the mean as
reference pin, which the timer takes at its late arrival for ``-max`` and
at its early arrival for ``-min``. An input delay is therefore written as
its budget plus that arrival, and an output delay as its budget less it.
Each delay carries its budget and the arrival beside it, and
``reports/clock_arrivals.tsv`` lists the arrivals. Both modes take the
arrivals measured in the functional mode, because sign-off's shift-mode mean
equals the functional one, which ``scripts/handoff_sdc.py`` checks within
0.5 ps. OpenSTA on the kit's Liberty passes no rising clock edge through a
clock gate while ``scan_en`` is held at 1, so it leaves the gated registers
out of the shift-mode mean (260.25 ps against 281.44 ps at SS on lane run 16).

``make views`` holds every hand-off SDC to the committed SDC of its mode at
each corner. ``scripts/handoff_port_slack.tcl`` times each of the two SDCs
in a session of its own, with propagated clocks, on the layout and
parasitics that the arrivals were measured on and with sign-off's copies of
the kit's Liberty, and lists the worst setup and hold slack of the paths
that start or end at each port. Sign-off's copy of the clock gate view
passes the clock through an open gate, so the committed shift SDC counts
from the same register as in sign-off.
``scripts/handoff_sdc_compare.py`` stops the hand-off when the two slacks of
a port differ by more than 0.06 ps, or when a port has a slack under one SDC
and none under the other. The limit is the rounding of the hand-off SDC,
which writes each delay to 0.1 ps from arrivals written to 0.01 ps.
``reports/sdc_compare.tsv`` gives the worst slacks of each port group under
both SDCs and the largest difference within the group.

For lane run 26 and top run 48 the comparison passed at both levels in
both modes at every corner, within 0.06 ps, and so did the hand-off of top
run 49. The following table
gives the worst input and output slacks of the functional mode at two of
those points, the lane at FF and the top at SS.

.. table:: Worst port slack, committed and stand-alone SDC, lane run 26 and top run 48

   ============================  ==========  ==========  ==========  ==========
   Level and corner              Input       Input       Output      Output
                                 setup       hold        setup       hold
   ============================  ==========  ==========  ==========  ==========
   lane run 26, FF, committed    124.505 ps  11.493 ps   124.505 ps  41.997 ps
   lane run 26, FF, stand-alone  124.505 ps  11.503 ps   124.505 ps  41.987 ps
   top run 48, SS, committed     30.466 ps   65.013 ps   126.088 ps  56.285 ps
   top run 48, SS, stand-alone   30.470 ps   65.038 ps   126.083 ps  56.260 ps
   ============================  ==========  ==========  ==========  ==========

The lane's figures cover every port but the clock. The top's figures are
for the ``wb_*`` and ``disp_*`` inputs and the ``retire_*``, ``restart_*``,
``trim_*`` and ``wb_*`` outputs.

6. M7 reservation
=================

M7 tracks (64 nm pitch, first track at 16 nm) are counted from the die's
west edge in groups of 64, and tracks 48 to 63 of each group belong to the
SoC's cluster buses. The die holds 130 such bands. No block shape, via
landing or supply strap lies on them. The top's abstract obstructs M7 only
over tracks 0 to 47 of each group, ending one M7 spacing (32 nm) short of
each band, so that an SoC wire on a reserved track keeps its spacing to the
obstruction. ``flow/top/views.tcl`` cuts the obstruction, and
``scripts/handoff_reports.py`` fails the hand-off if any obstruction
overlaps a band.

The block's own M7 use is as follows (top run 48).

.. table:: Block's own M7 use, top run 48

   ==============================  ==============================================
   Use                             Figure
   ==============================  ==============================================
   supply straps                   0.544 um, VDD over tracks 2 to 10 and VSS over
                                   tracks 26 to 34 of every second group
   clock pins                      ``vclk`` and ``cfg_clk`` at the middle of the
                                   north edge (266.32 and 267.34 um)
   signal and clock routing        2,765 um of wire
   global route demand             0.18% of M7's capacity (1,248 of 676,278)
   shapes on reserved tracks       0 of 9,809 M7 shapes
   ==============================  ==============================================

7. Power
========

The block has one supply, VDD, with VSS as its ground. Both are M9 straps
1.6 um wide on a 10 um pitch, VDD and VSS 5 um apart. The grid was designed
for each rail's bumps on a 50 um grid of 16 um pads, VDD at
(25 + 50i, 25 + 50j) um and VSS offset by 25 um in both directions, which
gives 50 VDD and 40 VSS bump sites on the die. Sign-off feeds each rail at
six points on the M9 straps under each pad.

The power at the workload, at TT, and the static IR drop of each level are
as follows. The static IR limit of 3% per rail is shared out as 2.2% for the
top level and 0.8% for each lane, because the drops of the two levels add.

.. table:: Power and static IR drop, top run 48 and lane run 26

   =====================  ==================  ==================  ==================
   Figure                 Top level           One lane            Limit
   =====================  ==================  ==================  ==================
   Power at the workload  85.35 mW, 122 mA    9.23 mW             none
                          at 0.7 V
   IR drop, VDD           0.50% (3.53 mV)     0.26% (1.79 mV)     2.2% top, 0.8% lane
   IR drop, VSS           0.51% (3.59 mV)     0.20% (1.39 mV)     2.2% top, 0.8% lane
   =====================  ==================  ==================  ==================

The top's power counts each lane with the 9.23 mW of the lane's own
sign-off run. Activity comes from a zero-delay run, so glitch power is left
out. The sum of the two levels' drops is 0.76% on VDD and 0.71% on VSS.
The head timer ECO (top run 49) draws 85.41 mW at the top, with the same
drops.

8. Scan
=======

The block has 36 scan chains. Chains 4L to 4L + 3 run through lane L, and
chains 32 to 35 through the top level. Shift runs at 100 MHz on both clocks
with ``scan_en`` at 1, and ``scan_en`` must be 0 in the functional mode.
The chains never mix clock domains and do not include the first stages of
the reset synchronisers, which have an asynchronous set; the second stages
are scan flops like any other. The scan flops have only an inverted output, so a chain may
invert its data. The chains are as follows, traced on the final netlists of
top run 48 and lane run 26 by ``scripts/scan_chains.py``.

.. table:: Scan chains, top run 48 and lane run 26

   ================  ============  ==================
   Chains            Length        Data at the output
   ================  ============  ==================
   4L to 4L + 2      932 each      not inverted
   4L + 3            931           inverted
   32                67            inverted
   33 to 35          1,051 each    inverted
   ================  ============  ==================

In the shift mode, sign-off of top run 48 gave +10.1 ps of hold at FF. Its
tightest late check at SS is the recovery check at
``u_reset_control.u_vclk_sync.stage0_q$_DFF_PN1_/SETN`` (+1.22 ns), and the
worst shift setup path keeps 5.20 ns.

9. Memories
===========

Each lane holds three ``fakeregfile_128x64`` status memories, one for each
writeback port, 24 in the block. Their Liberty view is typical only, so
every figure below is an estimate. The specification budgets 1.5 mW per
macro, also an estimate. The following table gives each memory's power at
the workload, from the lane's sign-off power report (lane run 26, TT). The
top counts every lane with the lane's own run, so the three figures hold for
each of the eight lanes.

.. table:: Status memory power at the workload, lane run 26 (estimate)

   =================  =========  ===========  ===========  ===========  =========
   Memory             Lanes      Clock and    Leakage      Total        Budget
                                 access
   =================  =========  ===========  ===========  ===========  =========
   port 0, arith      0 to 7     1.031 mW     0.129 mW     1.160 mW     1.5 mW
   port 1, load       0 to 7     1.002 mW     0.129 mW     1.131 mW     1.5 mW
   port 2, store      0 to 7     0.997 mW     0.129 mW     1.125 mW     1.5 mW
   =================  =========  ===========  ===========  ===========  =========

The 24 memories draw 27.3 mW together, within the 36 mW that the budget
allows. ``wclk`` runs only on a write and ``rclk`` only while a restart is
pending on the head, which keeps every memory under its budget.

10. Known risks
===============

The specification names four risks. The following table gives how each was
met and the figure that shows it.

.. table:: Known risks, top run 48 and lane run 26

   ====================  ========================================  ====================================
   Risk                  How it was met                            Figure
   ====================  ========================================  ====================================
   Commit scan           head pointer, window of eight, find-      entry state update +42.0 ps, head
                         first-not-ready and head update in one    update +51.1 ps, retire valid
                         cycle, with the window's tags held in     +236.8 ps setup at SS (top run 48)
                         registers
   Retire bound          six stages from the writeback handshake   6 to 7 cycles against 8 in the bench
                         to ``retire_valid``                       runs, 4.00 uops a cycle (top run 48
                                                                   sign-off bench)
   Restart bound         eleven stages from the fault report to    11 to 12 cycles against 13 in the
                         ``restart_valid``                         bench runs (top run 48 sign-off
                                                                   bench)
   Done and fault wires  chains along the strip carry 256 status   global route overflow 0 on every
                         wires a cut instead of 2,048, and M7      layer, M7 at 0.18% of capacity, 0
                         keeps three quarters of its tracks        router violations, 0 shapes on
                                                                   reserved tracks (top run 48)
   Padding and SLVT      one site each side of every scan flop     padding clean on 8,564 lane and
                         and four-input cell, LVT arrays, SLVT     5,763 top instances, SLVT 0.5% in
                         left to repair                            the lane and 1.0% at the top, lane
                                                                   setup +26.8 ps at SS (lane run 26,
                                                                   top run 48)
   ====================  ========================================  ====================================

11. Yield rule set-up
=====================

The yield program's three rules are applied to the installed ASAP7 kit by
the flow's own scripts at build time. The scripts are handed over as they
stand, and no kit file is copied or edited. Every rule adds a restriction
to the kit's own rules (a padding, a narrower layer range or an obstruction),
so a rule only tightens the kit. The scripts run as hooks of ``make lane``
and ``make top``, and can be sourced in an OpenROAD session on another
database of the same levels.

.. table:: Yield rule scripts

   ======================  ==========================================  ==========================================
   Rule                    Script and hook                             What it changes
   ======================  ==========================================  ==========================================
   Padding                 ``flow/common/yield_rules.tcl``, before     ``set_placement_padding -left 1 -right 1``
                           every legalisation (detailed placement,     on every scan flop and every master with
                           clock tree, global route, ECO)              four or more inputs, held in the session
   Clock trunk layers      ``CLOCK_TRUNK_LAYERS`` (M5-M6 in the lane,  ``set_routing_layers -clock`` for clock
                           M6-M7 at the top), read by                  nets with no register sink, trunks routed
                           ``flow/common/fastroute.tcl`` and           alone and held until detailed routing
                           ``flow/common/clock_trunk_route.tcl``, at   ends, and at the top every trunk cell
                           the top in ``flow/top/trunk_route.tcl``     with a pin under an M6 supply pair first
                           (``make top-trunks``) after the tree,       moved to a free row nearby
                           with ``flow/top/trunk_guides.tcl`` for any  (``CLOCK_TRUNK_PIN_CLEARANCE``, 0.1 um)
                           trunk left to the main route
   Reserved M7 tracks      ``flow/top/m7_reserve.tcl`` after the       a routing obstruction over tracks 48 to
                           power grid, bands from                      63 of every 64-track group, the extent of
                           ``flow/top/floorplan.py``                   a minimum-width wire on them
   ======================  ==========================================  ==========================================

``scripts/check_yield_rules.py`` measures the three rules on a final
database (``make lane-rules``, ``make top-rules``), and the hand-off's
``reports/yield_rules.txt`` holds its result for each level. In lane run 26
and top runs 48 and 49 every rule passes at each level. The lane's 231
trunk nets lie on M5 and M6 (3,860 um), and the top's 118 trunk nets on M6
and M7 (5,643 um), with no wire on another layer.

12. Version 2
=============

Version 2 (ID.VERSION = 0x02) adds the head timer, CTRL.HEAD_TIMEOUT and
ERROR_STATUS.HEAD_TIMEOUT (interface specification, sections 3.6 and 4.3).
Version 1 lacks all three. Ports, pins, port budgets, latencies and the
retire rate are unchanged, and the lanes are version 1's. Version 2 is an
ECO on version 1's routed top (design specification, section 10), and the
hand-off of ``make signoff`` is of version 2. The other sections of this
document give version 1's figures (top run 48), which the ECO keeps except
where this section says otherwise.

A software driver that must work with both versions reads ID.VERSION
before it writes CTRL.HEAD_TIMEOUT. On version 1 the field reads 0, its
writes have no effect, and ERROR_STATUS bit 3 reads 0.

The 46 new registers are scan flops. The 12 on ``cfg_clk`` join chain 32,
and the 34 on ``vclk`` join chain 35, which changes the chain lengths as
follows.

.. table:: Scan chains of version 2

   ================  ============  ==================
   Chains            Length        Data at the output
   ================  ============  ==================
   4L to 4L + 2      932 each      not inverted
   4L + 3            931           inverted
   32                79            inverted
   33, 34            1,051 each    inverted
   35                1,085         inverted
   ================  ============  ==================

Sign-off of version 2 (top run 49) gave the following figures against
version 1's top run 48, both signed off on the same commit. The chain
lengths of version 2 are those of ``scripts/scan_shift.sh`` on top run 49.

.. table:: Version 2 against version 1, top level

   ==============================  ====================  ====================
   Figure                          Top run 48 (v1)       Top run 49 (v2)
   ==============================  ====================  ====================
   setup at SS, TT, FF (ps)        +26.1, +205.5,        +29.3, +205.2,
                                   +292.6                +271.3
   hold at SS, TT, FF (ps)         +28.6, +16.5, +10.1   +24.2, +12.7, +5.2
   flat hold at FF (ps)            +10.1                 +5.2
   port skew, ``vclk`` at SS (ps)  33.9                  34.0
   IR drop, VDD and VSS            0.50%, 0.51%          0.50%, 0.51%
   power at the workload (mW)      85.35                 85.41
   ==============================  ====================  ====================

The power counts each lane with the 9.23 mW of its own sign-off run.
