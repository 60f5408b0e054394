.. ===========================================================================
.. specification.rst  Grison-VROB design specification and physical plan
.. ===========================================================================

=======================================
Grison-VROB design specification
=======================================

1. Design
=========

Grison-VROB (``vrob``) is the element-status and precise-fault block of the
vector unit. Eight identical lane partitions (``vrob_lane``) record which
elements of each uop completed and the first faulting element. The top level
fans the dispatch bus out to the lanes, reduces their per-uop status, retires
up to four uops per cycle in order, and turns the lowest faulting element of
the head uop into a restart point and eight trim masks. The ports and
registers are specified in the interface specification (``interface.rst``).

This specification describes version 2 of the block (ID.VERSION = 0x02).
Version 2 adds the head timer (section 4.9), CTRL.HEAD_TIMEOUT and
ERROR_STATUS.HEAD_TIMEOUT to version 1, which is release 1.3 and lacks all
three. Version 2 is built as an ECO on the routed top of release 1.3
(section 10). The lanes are the same in both versions.

The element-parallel status word follows the database processor's 1-bit
operator per record (K. Inoue, "Memory Computing Processor", section 2.2) and
the masked parallel write of FMPP (H. Yasuura, "Massively parallel processing
by functional memories", section 4.1). The restart point is found by a
priority find-first, as in the database processor's priority address encoder
and FMPP's multiple-response resolver.

2. Lane partition interface
===========================

The lane partition is hardened once and placed eight times. Every input is
captured by a register in the lane at the edge that ends the cycle in which
it is presented, and every output comes from a register in the lane, except
that ``lane_reset`` also gates the writeback ready outputs directly. The
lane's ports are as follows.

.. table:: vrob_lane ports

   =======================  =====  =====  ====================================
   Port                     Dir    Width  Function
   =======================  =====  =====  ====================================
   ``vclk``                 in     1      clock
   ``lane_reset``           in     1      synchronous reset, active high
   ``lane_index``           in     3      lane number L, tied at the top
   ``scan_en``              in     1      scan shift enable
   ``scan_in``              in     4      scan chain inputs
   ``scan_out``             out    4      scan chain outputs
   ``disp_valid``           in     4      dispatch slots, as at the block
   ``disp_tag``             in     28
   ``disp_vstart``          in     36
   ``disp_vl``              in     40
   ``head_tag``             in     7      tag of the oldest valid uop
   ``head_vstart``          in     9      its vstart
   ``retire_count``         in     3      uops retired from ``head_tag``
   ``flush``                in     1      remove every entry
   ``restart_point_valid``  in     1      R below is valid for ``head_tag``
   ``restart_point``        in     9      R
   ``trim_in_valid``        in     1      trim request from the top
   ``trim_in_mask``         in     64
   ``done_vec``             out    112    entry t valid and done in this lane
   ``fault_vec``            out    112    entry t valid and faulted here
   ``head_fault_valid``     out    1      head entry faulted in this lane
   ``head_fault_index``     out    6      its lowest faulting index j
   ``window_done``          out    1      no active, incomplete element of
                                          the head in [head_vstart, R)
   ``wb_error``             out    1      a writeback was dropped as invalid
   ``tag_error``            out    1      a tag at or above UOP_ENTRIES
   ``wb_arith_*``           mixed         writeback ports, as at the block,
   ``wb_load_*``                          with one lane's fields
   ``wb_store_*``
   ``trim_valid``           out    1      trim mask to the register file
   ``trim_mask``            out    64
   =======================  =====  =====  ====================================

The lane's timing contract is given in cycles after the cycle c in which an
input is presented at the lane's pins. The top level relies on exactly these
figures.

.. table:: Lane timing contract

   ==========================================  ==============================
   Input presented in cycle c                  Effect
   ==========================================  ==============================
   ``lane_reset`` high                         lane in reset from edge c,
                                               ready outputs low in cycle c,
                                               error and trim outputs low
                                               from c + 1, status outputs low
                                               from c + 2
   dispatch slot                               entry initialised at edge
                                               c + 1, seen in ``done_vec`` and
                                               ``fault_vec`` from cycle c + 3
   writeback transfer at edge c                memory row written at c + 1,
                                               count updated at c + 2, seen in
                                               ``done_vec`` from cycle c + 4
   writeback with fault at edge c              first fault updated at c + 1,
                                               seen in ``fault_vec`` and the
                                               head report from cycle c + 3
   ``head_tag``                                head report for it from c + 2
   ``retire_count`` n with ``head_tag``        entries head to head + n - 1
                                               invalid at edge c + 1
   ``flush``                                   every entry invalid at edge
                                               c + 1, flushed if it was valid
   ``restart_point`` with head                 ``window_done`` for them from
                                               cycle c + 3, over writebacks
                                               transferred at edge c - 1 or
                                               earlier, and 0 from c + 3 when
                                               ``restart_point_valid`` is low
   ``trim_in_*``                               ``trim_*`` in cycle c + 1
   writeback dropped at edge c                 ``wb_error`` or ``tag_error``
                                               high in cycle c + 2
   ==========================================  ==============================

Requests that meet at one edge act in the order retire, dispatch,
writeback, flush. A tag can therefore be retired and dispatched again at one
edge, a writeback adds to a dispatch at the same edge, and a flush removes a
dispatch at the same edge. An entry that is retired and flushed at one edge
is left invalid and not flushed. A writeback whose entry is neither valid nor flushed
raises ``wb_error`` for one cycle. A flushed entry drops writebacks without
an error until it is dispatched again.

3. Units
========

3.1 Lane partition
------------------

The lane partition contains the following units. Every input from the top
is captured by a lane register, and every output to the top leaves from one.

.. table:: Lane units

   ======================  ==========================  =========================================
   Unit                    Source                      Function
   ======================  ==========================  =========================================
   Dispatch decode         ``vrob_lane_dispatch.sv``   Registers the four slots (data clock gated
                                                       by any valid slot), drops a slot whose tag
                                                       repeats a lower slot's or is at or above
                                                       ``UOP_ENTRIES``, and computes the lane's
                                                       active count of [vstart, vl) with
                                                       ``vrob_lane_below.sv``
   Writeback ports (3)     ``vrob_lane_writeback.sv``  Register valid, tag and mask (data clock
                                                       gated by valid, the faulting element's
                                                       bit cleared), check the tag, write the
                                                       mask into the port's status memory, count
                                                       it with a carry-save popcount and register
                                                       the increment
   Status memories (3)     ``vrob_status_ram.sv``      One ``fakeregfile_128x64`` per port, row =
                                                       tag, bit j = lane-local element j, with a
                                                       clock gate on each of ``wclk`` and ``rclk``
   Entry arrays            ``vrob_lane_entries.sv``    112 entries of valid, flushed, active
                                                       count (7), completion count (7), fault
                                                       valid, first fault index (6) and three
                                                       row-written bits, and the registered
                                                       ``done_vec`` and ``fault_vec``
   Head status             ``vrob_lane_head.sv``       Head report, status memory read at the
                                                       head tag, window mask [vstart, R) and
                                                       ``window_done``
   Errors and trim         ``vrob_lane.sv``            ``wb_error``, ``tag_error``, ``trim_valid``
                                                       and ``trim_mask`` registers
   ======================  ==========================  =========================================

Lane-local index j of lane L holds element 8j + L, so the number of the
lane's elements below a position p is ceil((p - L) / 8). The active count of
a slot and the window mask are both built from this count. ``vl`` above 512
is taken as 512.

When two or three ports of a lane name one tag in a cycle, the lowest of them
counts the OR of their masks and the others send no increment, so each entry
takes at most one increment per cycle. The tags are compared ahead of the
input registers. Load and store faults on one tag in one cycle keep the lower
index, and load wins a tie.

A load or store writeback that reports a fault has the faulting element's
bit cleared from its mask as it enters the input register. The core must
not set that bit (interface section 2.3). Should it do so, the fault's
index and its mask bit reach the restart unit at the same edge, through the
head report and the window report, and the change of R discards the window
report of that cycle (section 4.7). The report currency rule therefore
already keeps the block from restarting at a stale, higher R, and the clear
is a second guard that holds even if the head report becomes slower than
the window report. It costs one 6-to-64 decoder and one AND gate per mask
bit on each of the two memory ports, ahead of the register.

The head tag is registered in the entry arrays as two one-hot fields, the
upper three bits as 8 flops and the lower four as 16. Each entry's head
select is then one AND gate of two flop outputs. The retire select of an
entry is the OR of the head selects up to six entries below it, gated by the
registered retire count, and it enables the entry's clock gate. With a
binary head tag the 7-bit decoder and its fanout to 112 entries stood at the
start of that path, which missed setup by 12 ps at SS in lane run 11.

Each entry has three clock gates: one for valid, flushed, completion count,
fault valid and written bits (enabled by any request at the entry or by
reset), one for the active count (enabled by dispatch) and one for the fault
index (enabled by a lower fault). With the port, dispatch, window and memory
gates the lane holds 395 gates. Only valid and flushed are reset, because
every other field is loaded at dispatch and read only while the entry is
valid.

3.2 Top level
-------------

The top level contains the following units.

.. table:: Top units

   ======================  ===============================  ====================================
   Unit                    Source                           Function
   ======================  ===============================  ====================================
   Reset control           ``vrob_reset_control.sv``        Reset synchronisers of both domains
                                                            and the tracking reset pipeline
   Dispatch input          ``vrob_dispatch_input.sv``       Registers the dispatch bus, drops
                                                            duplicate and out-of-range slots,
                                                            drives ``disp_ready`` from a
                                                            register
   Spine segments (8)      ``vrob_spine_segment.sv``        One register stage for every signal
                                                            to the lane, the lane's trim mask,
                                                            and the eastward done, fault and
                                                            window chains
   Commit unit             ``vrob_commit.sv``               Entry valid bits, eligibility,
                                                            vstart banks, reduced vector
                                                            registers, commit scan, retire
                                                            outputs and the head broadcast
   Restart unit            ``vrob_restart.sv``              Lowest fault position R, report
                                                            currency, restart decision, restart
                                                            outputs, flush and dispatch hold
   Counters                ``vrob_counters.sv``             Retire and restart counters, fault
                                                            status, error event counts, counter
                                                            clear and retire limit on ``vclk``
   Configuration           ``vrob_config.sv``               AXI4-Lite slave and the
                                                            ``cfg_clk`` registers
   Head timer (version 2)  ``vrob_head_timer.sv``           Stall count of the head uop and the
                                                            timeout event count, from registers
                                                            off the commit scan
   ======================  ===============================  ====================================

Every spine segment registers the same top signals in parallel, so the
westward bus is one bus with eight taps and each lane input is two register
stages from the top (segment register, lane input register). The eastward
chains are combinational: segment L ANDs lane L's ``done_vec`` into the
done chain, ORs ``fault_vec`` into the fault chain and ANDs ``window_done``
into the window chain, and the commit and restart units register the chain
ends. The eight head reports (56 wires) are not chained. They run from the
lanes' output registers straight to the restart unit.

The commit unit holds each entry's vstart in four banks selected by tag
modulo 4. The core dispatches consecutive tags in one cycle (interface
section 3.1), so the valid slots of a cycle always fall in different banks
and each bank takes at most one write. This saves a four-way select in front
of every vstart bit. ``UOP_ENTRIES`` must be a multiple of 4 for the banks to
hold across the tag wrap. Slots that break the tag order write a wrong
vstart, which the block does not detect.

4. Pipeline and latency
=======================

4.1 Conventions
---------------

Edge t ends cycle t, and a register loaded at edge t is visible in cycle
t + 1, as in the interface specification. The tables give the edge at which
each register takes its value, counted from the edge of the event.

4.2 Dispatch
------------

A dispatch accepted at edge 0 travels as follows.

.. table:: Dispatch path

   =====  ======================  ============================================
   Edge   Place                   Register
   =====  ======================  ============================================
   0      dispatch input          slot valid, tag, vstart and vl
   1      commit unit             entry valid, age 0, vstart bank
   1      spine segment           dispatch slots
   2      lane                    dispatch input register
   3      lane                    entry initialised with the active count
   4      lane                    ``done_vec`` and ``fault_vec`` of the new
                                  entry
   5      commit unit             reduced vectors of the new entry, entry
                                  eligible
   =====  ======================  ============================================

The entry is first scanned in cycle 6. A writeback presented in cycle 3 is
transferred at edge 3, at the edge at which the entry is initialised, and is
counted because the lane applies dispatch before writeback.

4.3 Retire
----------

A writeback that completes a uop, transferred at edge 0, reaches the retire
port as follows.

.. table:: Retire path

   =====  ======================  ============================================
   Edge   Place                   Register
   =====  ======================  ============================================
   0      lane writeback port     valid, tag and mask
   1      lane                    status memory row and row-written bit,
                                  increment
   2      lane                    completion count
   3      lane                    ``done_vec``
   4      commit unit             AND of the eight ``done_vec`` through the
                                  spine chain
   5      commit unit             scan, ``retire_valid``, ``retire_tag``,
                                  head, head broadcast and retire count
   =====  ======================  ============================================

``retire_valid`` names the uop in cycle 6. The commit scan covers the four
entries from the head, because the retire count is limited to four and an
entry further on can never retire in that cycle. It finds the first entry
that is not ready (valid, eligible, done in every lane, faulted in none),
limits the count to ``RETIRE_LIMIT`` and to 4, and moves the head by the
count in the same cycle. With no valid entry the head takes the tag of the
first accepted slot. Tags count modulo 112, so the head and the four tags
after it are held in registers, and the next window is selected from tags
zero to eight after the head by the count. No modulo sum lies in the scan's
own cycle.

The lanes learn of a retire through the broadcast, which carries the head
before the retire and the count.

.. table:: Retire broadcast to the lanes

   =====  ======================  ============================================
   Edge   Place                   Register
   =====  ======================  ============================================
   0      commit unit             scan, head moved, broadcast head and count
   1      spine segment           head and count
   2      lane                    head and count input registers
   3      lane                    retired entries invalid
   4      lane                    ``done_vec`` bits cleared
   =====  ======================  ============================================

A retired tag may be dispatched again from cycle 2, the cycle after its
``retire_valid``. Such a dispatch initialises the lane entry at edge 5, two
edges after the lane has retired it.

4.4 Restart
-----------

The restart path from a fault report transferred at edge 0 is as follows,
for a uop that is already the head and whose elements below R are complete.

.. table:: Restart path from the fault report

   =====  ======================  ============================================
   Edge   Place                   Register
   =====  ======================  ============================================
   0      lane writeback port     fault and fault index
   1      lane                    first fault of the entry
   2      lane                    ``head_fault_valid``, ``head_fault_index``
   3      restart unit            R from the eight head reports
   4      spine segment           R
   5      lane                    R, head tag and head vstart input
                                  registers
   6      lane                    status memory read at the head tag, window
                                  mask and written bits
   7      lane                    ``window_done``
   8      restart unit            decision, from the AND of the window chain
   9      restart unit            restart stage (tag, R)
   9      spine segment           trim request and R, trim mask formed
   10     restart unit            ``restart_valid``, ``restart_tag``,
                                  ``restart_element``
   10     lane                    ``trim_valid`` and ``trim_mask``
   =====  ======================  ============================================

``restart_valid`` and every ``trim_valid`` are high together in cycle 11.
The restart unit finds R in one cycle from the lanes' registered reports.
Every pair of lanes is compared at once (28 six-bit comparators), and the
lane whose index is below that of every faulted lower lane and not above
that of every faulted higher lane is selected, so a tie goes to the lower
lane. R is that lane's {j, L}, which equals 8j + L.

The lane reads the status memories in every cycle in which it holds a valid
R. A completion below R that arrives last, transferred at edge 0, writes its
row at edge 1, is seen by the read at edge 2, sets ``window_done`` at edge 3
and leads to the decision at edge 4, so ``restart_valid`` rises in cycle 7.

A uop that faulted before it became the head waits for the head broadcast.
The head register moves at edge 0 (the scan that retires the last older
uop), the broadcast register at edge 1, the spine register at edge 2 and the
lane head register at edge 3. The head report follows at edge 4, R at 5, R
in the lane at 7, the read at 8, ``window_done`` at 9 and the decision at
10, so ``restart_valid`` rises in cycle 13. The interface counts this case
from edge 1, at which ``retire_valid`` of the last older uop ends, so the
latency is 12.

4.5 Restart sequence
--------------------

A decision registered at edge d removes the uops and holds dispatch as
follows. Cycle t = d + 3 is the cycle of ``restart_valid``.

.. table:: Restart sequence

   =====  ==============================================================
   Edge   Action
   =====  ==============================================================
   d      decision registered, R held at its value
   d + 1  restart stage registered, spine flush (first cycle) and trim
          request registered, ``disp_ready`` register low
   d + 2  ``restart_valid`` registered, top entries cleared and the slot
          accepted at d + 1 not written, lane trim registered, spine
          flush (second cycle), lane flush register, ``disp_ready``
          register low
   d + 3  lane entries flushed, lane flush register again,
          ``disp_ready`` register high
   d + 4  lane entries flushed again, together with the initialisation
          of the dispatch accepted at d + 1
   =====  ==============================================================

``disp_ready`` is therefore low in cycles t - 1 and t, and the last dispatch
before the restart is accepted at edge d + 1 (cycle t - 2). The top drops
that dispatch from its entries, but the spine passes every accepted dispatch
on to the lanes. The lane flush lasts two cycles so that this dispatch, which
reaches the lane entry at edge d + 4, is initialised and flushed at the same
edge and ends flushed. Its late writebacks are then dropped without an
error, as interface section 3.4 requires. The head stays at the faulting tag,
and the first dispatch after the restart is accepted at edge d + 4.

4.6 Eligibility delay
---------------------

An entry becomes eligible at the edge at which the reduced vectors first
reflect its own dispatch. A 2-bit age counter per entry is cleared when the
entry is written and counts to 3, and the entry is eligible from the fourth
edge after its valid bit is set (edge 5 in the dispatch path). This closes
the round trip exactly, so the scan never sees a done bit of the tag's
previous uop on a new entry.

The delay has a margin against tag reuse. The lane clears a retired entry's
``done_vec`` bit at edge 4 of the retire broadcast, which reaches the commit
unit at edge 5. The earliest new dispatch of the tag (edge 2) makes the top
entry valid at edge 3. A delay of k edges after the valid bit is safe when
3 + k >= 5, so the least safe delay is 2 and the built delay of 4 leaves 2
edges. After a restart the lane flush clears the bits at the same edge at
which the first new dispatch could be accepted, so reuse after a retire is
the binding case.

4.7 Report currency
-------------------

A window report answers the head, vstart and R that the lane held four
cycles earlier, and a head report answers the head it held two cycles
earlier. The restart unit takes a decision only while the reports are
current, which it tracks with a 3-bit discard counter:

* the cycle after a head move or a dispatch into the head entry
  (``head_settling``) loads 4, because the head broadcast has one register
  more than R,
* a change of R or of its validity, seen in the cycle after the R register
  changes, and a decision each load 3,
* the counter counts down to 0, and no decision is taken while it is not 0,
  while ``head_settling`` is high or while R changed at the last edge.

The counter reaches 0 exactly when the first report for the new head or R
arrives, so the rule adds no latency to the paths in section 4.4. After a
decision the top entries are cleared at d + 2, so the head is no longer
eligible by the time the counter reaches 0, and one fault gives exactly one
``restart_valid`` pulse.

4.8 Latency summary
-------------------

The following table compares each path with its bound from the interface
specification.

.. table:: Latency as built

   ======================================  =======  ========  ========
   Path                                    Bound    Built     Margin
   ======================================  =======  ========  ========
   last writeback to ``retire_valid``      8        6         2
   fault report to ``restart_valid``       13       11        2
   last lower completion to restart        13       7         6
   head move to ``restart_valid``          13       12        1
   dispatch to first scan                  none     6
   ======================================  =======  ========  ========

The head-move path has the least margin. It carries the commit unit's
broadcast register and the spine register, which the first architecture did
not have on this path.

4.9 Head timer
--------------

The head timer of version 2 (interface specification, section 3.6) reads
only registers that lie off the commit scan, so that no net of the scan
gains a pin. The head's ready bit exists only inside the scan, so the timer
counts cycles in which a uop is seen and none retires. With RETIRE_LIMIT of
1 or more these are exactly the cycles in which the head is not ready. Every
input describes cycle c - 1 when the timer judges cycle c.

.. table:: Head timer inputs

   ==========================  =============================================
   Input                       Register
   ==========================  =============================================
   uop seen                    own copy of the inverse of the commit unit's
                               ``empty``, which follows the entry valid bits
   retire                      ``retire_valid[0]`` output register
   restart in progress         restart unit's flush request, entry flush and
                               ``restart_valid`` registers
   RETIRE_LIMIT nonzero        own two-stage copy of the counters' retire
                               limit register, as a nonzero flag
   HEAD_TIMEOUT                own two-stage copy of the ``vclk`` level of
                               CTRL.HEAD_TIMEOUT
   ==========================  =============================================

The CTRL copies are registered twice so that they describe the same cycle as
the other inputs. The retire limit is copied as a flag because a plain copy
equals the counters' register, and synthesis would merge the two and load
the scan's register.

The count is 20 bits wide and clears in every cycle that is not counted. It
counts up to the limit minus one, n + 5 ones, and in the next counted cycle
the timer raises the event and expires instead of counting on. An expired
timer holds until a cycle that is not counted, so the count never wraps and
the largest limit (2^20 cycles, n = 15) is reached exactly. The event
increments a 2-bit event count, which crosses to ``cfg_clk`` as the other
error events do (section 6.2).

For a uop dispatched at edge d into an empty block, the first counted cycle
is d + 3. The entry valid bit is set at edge d + 1, so ``empty``, the NOR
of the valid bits, falls in cycle d + 2, and the timer's copy loads at edge
d + 2. A uop that retires in cycle r is
seen up to cycle r, and ``retire_valid[0]`` in cycle r clears the count in
cycle r. The timer adds no load to the retire or restart path and changes
no latency.

5. Memories
===========

Each lane has three ``fakeregfile_128x64`` macros (8.36 x 33.6 um, 1R1W,
write mask, pins on the west edge on M4), 24 in the block. Their Liberty view
is typical only, so their arcs carry a 10% derate at every corner, and every
timing or power figure that rests on them is an estimate. The testbench uses
the project's own model of the macro (``tb/models/fakeregfile_128x64.sv``),
with the LEF's pins, because the kit's model has other ports. A read of a
row at the edge at which it is written returns the old row.

A new uop reuses its row without clearing it. Dispatch clears the entry's
three row-written bits. The first write of a port after dispatch sets every
write-mask bit, so that the row is replaced, and later writes set only the
mask bits. At the head read, a row whose written bit was clear before the
read edge counts as zero, even if a write at that edge sets the bit. A
writeback that the lane drops still writes its row, which keeps the 112-way
valid select off the clock gate. That row belongs to no valid uop and its
written bit is cleared at the next dispatch of the tag, so it is never
counted. Rows at and above ``UOP_ENTRIES`` are never addressed.

The Liberty charges 1.345 pJ for each rising and each falling edge of
``rclk`` and ``wclk`` and 128.9 uW of leakage. A clock pin that runs in
every cycle therefore draws 2 x 1.345 pJ x 800 MHz = 2.15 mW. Both clocks are
gated. ``wclk`` runs in the cycle after a transfer on its port, and ``rclk``
runs only while the lane holds a valid R for the head. The power of one macro
is

   P = 0.129 mW + 2.15 mW x (write duty + read duty),

so the budget of 1.5 mW per macro holds up to a combined duty of 0.64. Every
port writing in every cycle would draw 2.28 mW. The workload's own duty and
the macro power that follows from it come from the power analysis of the
sign-off run, which has not been made on a routed database yet. These
figures are estimates.

6. Clocks and resets
====================

6.1 Clocks
----------

The block has two clocks in the functional mode and runs both at 10 ns in
the shift mode.

.. table:: Clocks

   ===========  =======  ========  ================================================
   Clock        Period   Mode      Registers
   ===========  =======  ========  ================================================
   ``vclk``     1.25 ns  func      lanes, spine, commit, restart, counters
   ``cfg_clk``  2.5 ns   func      AXI4-Lite slave and configuration registers
   both         10 ns    shift     every scan chain, ``scan_en`` at 1
   ===========  =======  ========  ================================================

``cfg_clk`` is divided from ``vclk`` by the SoC clock controller and rises
on every second rising edge of ``vclk``. The two clocks are timed as one
synchronous pair from a common origin. No synchroniser sits on a data
crossing.

6.2 Crossings
-------------

Every crossing is a timed single-cycle path between the two clocks. A
``vclk`` event that the ``cfg_clk`` domain must see is passed as a level or
a count, because ``cfg_clk`` samples only every second ``vclk`` edge. A
``cfg_clk`` write that acts in the ``vclk`` domain is passed as a toggle and
detected by edge, so it acts once. The crossings are as follows.

.. table:: Clock domain crossings

   ==========================  ==============  ===================================
   Signal                      Direction       Form
   ==========================  ==============  ===================================
   ``CTRL.RETIRE_LIMIT``       cfg to vclk     level, registered in the counters
                                               before the commit scan
   ``CTRL.HEAD_TIMEOUT``       cfg to vclk     level (version 2), registered twice
                                               in the head timer
   counter clear               cfg to vclk     toggle, compared with a ``vclk``
                                               copy
   RETIRE_COUNT,               vclk to cfg     levels, read at the address edge
   RESTART_COUNT,
   FAULT_STATUS, EMPTY
   dispatch, tag and           vclk to cfg     2-bit event counts, compared with
   writeback error events                      ``cfg_clk`` copies, so two events
                                               between ``cfg_clk`` edges still
                                               set the bit
   head timeout events         vclk to cfg     2-bit event count (version 2),
                                               as the other error events
   tracking reset state        vclk to cfg     level stretched over two ``vclk``
                                               cycles to contain a ``cfg_clk``
                                               edge
   ==========================  ==============  ===================================

Every receiving copy of a toggle or count follows the sender in every cycle.
No error event is detected while the configuration reset is active, nor at
a ``cfg_clk`` edge at which the tracking reset is seen, which begins at the
third ``vclk`` edge after ``vrst_n`` is asserted. The error counts clear one
cycle ahead of the tracking reset, so they are already zero at every
``cfg_clk`` edge at which the reset is seen. The counter clear toggle is
reset from a ``cfg_clk`` register of the configuration reset, and the same
register holds off the clear in the ``vclk`` domain, so only clocked signals
reach the counters' clear term and a clear is applied in full or not at
all. A reset of either side therefore never
creates or repeats an event.

6.3 Reset pipeline
------------------

Each reset is asserted asynchronously and released by a two-flop
synchroniser in its own domain (``vrob_reset_sync.sv``). Only the first
stage takes the reset input, as an asynchronous set. The second stage
samples the first like any other register, so it is the one flop that
decides at which clock edge the domain takes an assertion that falls close
to an edge, and the synchronised reset is a register output at both
assertion and release. Every other register that a reset reaches samples
the synchronised reset or a register behind it, and none samples an
asynchronous signal. All other flops use synchronous reset, because the
kit's scan flops have no asynchronous reset.
The synchronised ``vclk`` reset reaches the lanes through the spine
register, and the top's tracking logic takes a copy through two registers of
its own, so the top and every lane enter and leave reset on the same edge.
The release of ``vrst_n`` at edge 0 proceeds as follows.

.. table:: Release of the tracking reset

   =====  ==============================================================
   Edge   Register
   =====  ==============================================================
   0      first synchroniser stage released
   1      synchronised reset low
   2      spine reset register low (``lane_reset`` low from cycle 3),
          early tracking reset low
   3      lane reset and ready registers, tracking reset low,
          ``disp_ready`` register high
   4      first dispatch or writeback accepted
   =====  ==============================================================

On assertion in ``vclk`` cycle a the synchronised reset rises at edge a,
and the spine registers, the early tracking reset and the ``disp_ready``
register follow at edge a + 1. Each lane gates its ready outputs with
``lane_reset``, so every ready output is low from cycle a + 2.
``restart_valid`` clears from the early tracking reset at edge a + 2,
together with the lanes' trim registers, and the retire outputs clear at
edge a + 3. The synchronised ``cfg_clk`` reset rises at the first
``cfg_clk`` edge after the assertion and holds the AXI4-Lite ready and valid
outputs low combinationally from that edge on; the configuration registers
take their reset values at the second ``cfg_clk`` edge. The AXI4-Lite
outputs rise in ``cfg_clk`` cycle 2 after the release.
The configuration registers keep their values through a tracking reset, and
tracking continues with the default configuration through a configuration
reset.

7. Floorplan
============

7.1 Lane partition
------------------

``UOP_ENTRIES`` was set after trial synthesis of the full RTL at three entry
counts with the flow's own synthesis settings. The estimate is 24,000 cells
a lane and 15,000 in the top, counted as logic cells with buffers aside. The
following table gives the counts.

.. table:: Cells at synthesis by entry count

   ============  ==================  ==================  ==================
   Entries       Lane, no buffers    Lane, all cells     Top, no buffers
   ============  ==================  ==================  ==================
   96            21,112              23,133              not synthesized
   112           23,893              26,352              12,475
   128           26,707              29,235              13,691
   ============  ==================  ==================  ==================

At 112 entries the lane comes within 0.5% of its estimate, against 11% over
at 128 and 12% under at 96, so ``UOP_ENTRIES`` is 112. The top's counts were
taken with the lanes as black boxes and before the spine segments kept their
hierarchy, so the top's count at 112 grows by the segment registers that
synthesis had merged. The retire rate does not depend on the entry count.
The status memories keep 128 rows, and rows 112 to 127 are never addressed.

The lane outline is derived from the first synthesis of the lane RTL at its
full size. The following table gives the derivation.

.. table:: Lane outline

   ==================================  ===============  ===========================
   Figure                              Value            Rule
   ==================================  ===============  ===========================
   Cells after synthesis               26,352           full-size lane RTL, 112
                                                        entries
   Area at floorplan, after scan swap  4,684 um2        three macros included
   Macro area                          843 um2          3 x 8.36 x 33.6 um
   Starting utilisation                52%              the specification's
   Core area needed                    9,008 um2        4,684 / 0.52
   Core                                52.92 x          980 sites by 632 rows
                                       170.64 um
   Core inset                          1.08 um          four rows on every side
   Outline                             55.08 x          height on the 2.16 um
                                       172.8 um         macro grid
   Utilisation with tap cells          52.4%            lane run 09
   ==================================  ===============  ===========================

The width is kept from the 128-entry outline, because the south edge holds
the writeback and trim pins and the top's width is set by the lane row.

The first estimate of 46 x 163 um assumed 24,000 cells per lane and does not
hold the lane as written. The three status memories stand in one column
against the east edge of the core, R0, pins facing west, centred on the core
height with 2.16 um between them. West of the column, past a 1 um halo, a
4 um soft blockage keeps logic away from the memory pins, so that the hold
buffers of the memory inputs (about five per input, about 160 um2 for the
column) are placed next to them. Placement density is set to 0.62.

7.2 Top level
-------------

The top outline is computed at build time by ``flow/top/floorplan.py`` from
the lane abstract, so a change of the lane outline moves every region. It is
the larger of two needs at 2.2:1: the width of the lane row and the east
column, and the height of the lane row and the north strip. The width binds.

.. table:: Top outline

   ===================================  ===========  =================================
   Figure                               Value        Rule
   ===================================  ===========  =================================
   Lane                                 55.08 x      lane abstract
                                        172.8 um
   Lane position                        0.432 um     grid of the site, M3 and M5
                                        steps        tracks
   Channel between lanes                4.536 to     at least 4 um, clock pin clear
                                        7.560 um     on M7, at most 10 um
   Lane row, lanes 0 to 7               481.0 um     8 lanes, 7 channels
   East column                          44.12 um     at least 44 um
   Core margin                          1.08 um      four rows
   Port buffer strip                    2.70 um      ten rows under the lane row
   North strip                          63.45 um     at least 35 um
   Die                                  532.656 x    2.2:1, the width binds
                                        242.190 um
   ===================================  ===========  =================================

With 112 entries the lane is 17.28 um shorter than at 128, while the width
of the lane row and the east column, and so the die, is unchanged. The north
strip therefore gains that height and is 63.45 um against its minimum of
35 um. The eight lanes stand in one row on the south edge, lane 0 at
the west end, all R0. The port buffer strip under them holds a buffer for
every writeback, trim and scan port below the pins that it joins. The
channels carry hard placement blockages and no rows. The north strip holds
the spine segments, the configuration slave and the reset synchronisers.
The east column holds the dispatch input, commit and restart units and the
retire outputs, beside their pins.

The strip is sized for its buses. At its east end it carries the westward
broadcast (108 dispatch, 7 head tag, 9 vstart, 3 count, 1 flush, 1 trim
request, 10 R and 1 reset wires) and eastward the 256 chain wires, the
window chain and the 56 head report wires, about 580 wires. M4 and M6 give
about 25 usable horizontal tracks per um of strip after the supply straps
and the router's derating, so the 63.45 um strip holds them with room to
spare.

7.3 Pins and layers
-------------------

The pins of both levels are placed by query in ``flow/lane/pins.tcl`` and
``flow/top/footprint.tcl``. The lane south edge holds 298 pins and the north
edge about 485. M1, M3, M5 and M7 run vertically on ASAP7, M2, M4 and M6
horizontally.

.. table:: Pins

   ======  ============  =======  ================================================
   Level   Edge          Layer    Pins, west to east
   ======  ============  =======  ================================================
   lane    south         M5       writeback control fields, ``trim_valid``, then
                                  one slice per element: arith, load and store
                                  mask bits and trim bit
   lane    north         M3, M5   spine inputs, head reports, ``done_vec`` and
                                  ``fault_vec`` interleaved by entry,
                                  ``scan_out``, on alternating layers
   lane    north middle  M6       ``vclk``
   top     south         M5       writeback and trim bits at the x of the lane
                                  pin that each reaches, so stubs run straight
   top     south east    M5       dispatch, retire, restart, under the east
                                  column
   top     north         M7       ``vclk``, ``cfg_clk``, on free tracks nearest
                                  the middle
   top     north         M5       scan chains 4L to 4L + 3 over lane L, chains
                                  32 to 35 and ``scan_en`` over the column,
                                  AXI4-Lite and resets east of the clocks
   ======  ============  =======  ================================================

The lane routes on M1 to M6 and its lane clock pin is on M6, the one layer
that both levels' clock trunk rules allow. The top routes on M1 to M7, less
the reserved M7 tracks, and M8 and M9 carry only supply. Lane pins on M5 keep
off the M5 strap tracks.

7.4 M7 reservation
------------------

M7 tracks (64 nm pitch, first track at 16 nm) are counted from the die's
west edge in groups of 64, and tracks 48 to 63 of each group belong to the
SoC's cluster buses. The die holds 8,323 tracks and 130 reserved bands.
``flow/top/m7_reserve.tcl`` draws a routing obstruction over each band as
the extent of a minimum-width wire on its tracks, so that the router's
spacing rule keeps its own wires, vias and landings clear. Tracks 0 to 47 of
each group remain for the block.

7.5 Power grid and bumps
------------------------

The supply grid of both levels is as follows.

.. table:: Supply grid

   ======  ======  =========  =========  ==========================================
   Level   Layer   Width      Pitch      Use
   ======  ======  =========  =========  ==========================================
   both    M1, M2  18 nm      0.54 um    cell rails
   lane    M5      0.12 um    5.4 um     straps
   lane    M6      0.288 um   5.4 um     straps, also the lane's supply pins
   top     M5, M6  as lane    5.4 um     straps in the strips, cut at the lanes
   top     M7      0.544 um   8.192 um   one VSS and one VDD strap in every
                                         second group, on tracks 34 and 10,
                                         clear of the reserved tracks, down to
                                         the lanes' M6 pins
   top     M8, M9  1.6 um     10 um      VDD and VSS 5 um apart
   ======  ======  =========  =========  ==========================================

Each rail's bumps stand on a 50 um grid with 16 um pads, VDD at
(25 + 50i, 25 + 50j) um and VSS offset by 25 um in both directions. The
feed points come from the final die of 532.656 x 242.190 um. ``flow/top/bumps.py`` writes the feed points on the M9 straps
under each pad into ``signoff/vrob_power.toml`` from the final database
(``make top-bumps``).

The static IR drop limit of 3% per rail is shared out as 2.2% in the top and
0.8% in each lane, because the drops of the two levels add. The top takes
the larger share because its current from eight lanes converges on the M7
straps and the lanes' M6 pins. The split is locked in the two levels' limits.

7.6 Clock trees
---------------

Clock trunks run on M5 and M6 in the lanes and on M6 and M7 at the top. At
the top, ``vclk`` enters on M7 at the middle of the north edge, and its sinks
stand in three places: the eight lane clock pins on the top edge of the lane
row, the registers of the north strip (spine segments, configuration slave
and reset synchronisers), and those of the east column (dispatch input,
commit and restart units). The port buffer strip under the lane row holds
port buffers only and no clock sink, so no branch runs there. The tree has
three branches from the port, given in the following table.

.. table:: Branches of the ``vclk`` tree

   ===============  ==============================  ===================  =====================================
   Branch           Sinks                           Trunk from the port  Stages
   ===============  ==============================  ===================  =====================================
   Lane             8 lane clock pins               64 um down, then up  BUFx12 root, two halves, four pairs,
                                                    to 214 um along the  eight taps
                                                    row
   Register tree    north strip and east column     tree builder         BUFx12 root, BUFx8 and BUFx12 levels,
                                                                         BUFx12 leaves
   East foot        dispatch and retire registers   472 um, north edge   7 BUFx4 delay buffers at the root,
                    at the column foot, 12 leaf     and column           then 7 BUFx12
                    groups
   ===============  ==============================  ===================  =====================================

The lane branch is a binary tree along the top of the lane row. Each buffer
stands midway between the pins that it feeds and each tap beside its pin, so
every lane sees the same four BUFx12 and the same wire lengths (about 121,
61 and 30 um a level), and the eight pins arrive within 11 ps of each other
at SS. The register tree is the tree builder's, from the BUFx12, BUFx8 and
BUFx4 of the flow's buffer list, with clock gates driving their registers
directly.

The east foot branch serves the groups that the register tree reaches too
late, because its column branch first runs west. One BUFx12 stands for every
70 um of its trunk, which routed took about 35 ps a stage at SS, and the last
stage is a BUFx12 because it drives more than eight leaf buffers. This
stage's estimate times such a trunk 9.5 ps a stage late (507.8 ps estimated
against 441.1 ps routed for the same seven stages in top run 14), so the
branch is timed with that correction and delayed at its root into the middle
of the window below.

The lane's registers span its routed clock latency, as its slow timing view
gives it (minimum and maximum clock tree path). Every group of top registers
that one leaf net drives is delayed into the window that this span leaves
within the skew limit, with 12 ps kept at each side, by BUFx4 on the highest
branch whose groups are all early. The ``cfg_clk`` registers are balanced to
within 15 ps of the mean ``vclk`` arrival. Only the clock roots and gates with
more than 16 sinks get trees. The status memories' clock pins hang on the
register tree behind their clock gates.

After detailed routing, the ECO stage times every ``vclk`` leaf group at SS
with the extracted parasitics of that corner alone. A group earlier than
92 ps before the latest register of either level, or a group of port
registers earlier than 54.5 ps before the top's mean arrival, gets BUFx4
between its leaf net and its registers, beside the leaf buffer. The lanes
count as one group, delayed at the root of their tree. The ECO's hold and
setup repair and the incremental reroute follow.

The following table gives each branch's arrivals at every corner in top
run 15, with sign-off's parasitics. The last row is flat timing over the
registers of both levels.

.. table:: Register arrivals of ``vclk`` by branch, top run 15, with sign-off's parasitics (ps)

   ==================================  ===============  ===============  ===============
   Branch                              SS               TT               FF
   ==================================  ===============  ===============  ===============
   Lane clock pins                     273.3 to 284.0   206.7 to 216.4   168.4 to 177.2
   North strip registers               484.1 to 528.1   357.0 to 391.6   283.6 to 313.5
   East column registers               499.9 to 557.1   366.1 to 410.7   289.4 to 334.6
   East foot registers                 488.5 to 493.2   362.7 to 367.1   289.0 to 293.3
   Top registers, mean                 518.1            383.9            307.0
   Every register of both levels       479.9 to 557.1   357.0 to 411.7   283.6 to 335.6
   ==================================  ===============  ===============  ===============

The insertion delay limit is 600 ps on ``vclk`` and 710 ps on ``cfg_clk``,
measured flat, and the skew limit 100 ps. Insertion is the lane pins'
arrival plus the lane's latest register, so the top's tree to the lane
clock pins must stay within 600 ps less the lane's latency at the slow
corner.

Scan flops and every cell with four or more inputs get one site of padding
on each side. The flop arrays use LVT, and SLVT is left to repair on the
worst paths, within 25% of cells.

8. Timing budgets
=================

8.1 Block ports
---------------

The block's port budgets are the specification's. They are set in
``constraints/vrob/func.sdc`` against the mean clock arrival at the block's
registers, with 38 ps setup and 8 ps hold uncertainty, 5% OCV and a
``BUFx4`` driver and 2 fF load on every port.

.. table:: Block port budgets, functional mode

   ==============================  ===========  =========  ================
   Ports                           Clock        Outside    Inside
   ==============================  ===========  =========  ================
   ``wb_*`` inputs and ready       ``vclk``     500 ps     712 ps
   ``disp_*`` inputs and ready     ``vclk``     680 ps     532 ps
   ``trim_*``                      ``vclk``     560 ps     652 ps
   ``retire_*``, ``restart_*``     ``vclk``     680 ps     532 ps
   ``scan_in``, ``scan_out``       ``vclk``     500 ps     712 ps
   ``axil_*``                      ``cfg_clk``  1,250 ps   1,212 ps
   ``vrst_n``, ``cfg_rst_n``       none         1,250 ps   max delay to
                                                           the synchroniser
   ==============================  ===========  =========  ================

The inside figure is the period less the outside budget and the setup
uncertainty. In the shift mode every data port has 4 ns outside at 10 ns.
The retire and restart registers stand with the commit unit at the top of
the east column, about 190 um from their pins, so their 532 ps holds the
clock-to-output, the wire and the port buffer.

8.2 Lane ports
--------------

The lane's budgets are derived from the block's and set in
``constraints/vrob_lane/func.sdc``. Every lane port is registered, except
the path from ``lane_reset`` to the writeback ready outputs. The writeback
and trim ports meet the block pins through one port buffer and a straight
M5 stub across the 2.7 um port buffer strip, so they take the block budget
plus a fixed allowance for that stub. The spine ports leave 40% of the
period inside the lane and give the rest to the top's register, wire and
chain logic.

.. table:: Lane port budgets, functional mode

   ==================================  ========  ================================
   Ports                               Outside   Derivation
   ==================================  ========  ================================
   ``wb_*`` inputs and ready           550 ps    block 500 ps + 50 ps stub
   ``trim_valid``, ``trim_mask``       600 ps    block 560 ps + 40 ps stub
   spine inputs (dispatch, head, R,    750 ps    1,250 ps less 500 ps (40%)
   count, flush, trim, index, scan)              inside the lane
   spine outputs (``done_vec``,        750 ps    the same
   ``fault_vec``, head report,
   ``window_done``, errors, scan)
   ``lane_reset``                      400 ps    its path to the ready outputs
                                                 (below)
   ==================================  ========  ================================

``lane_reset`` comes from the spine register just north of the lane and
also lowers the writeback ready outputs in the same cycle. Its 400 ps leaves
262 ps for that path across the lane to the south edge, after the ready
outputs' 550 ps and the 38 ps setup uncertainty.

The 750 ps outside a lane output holds the top's heaviest paths: lane 0's
``done_vec`` through eight chain gates and about 470 um of strip to the
commit unit's register, and the head reports through the all-pairs compare
to R. At both levels the flow's own additions (``func_flow.sdc``) give
``scan_en`` eight cycles by a multicycle path, because it changes only
between shift and capture while the test clocks run at 10 ns. Sign-off never
reads that file. It times the functional mode with ``scan_en`` held at 0 by
case analysis and the shift mode with it held at 1, so no sign-off timing
rests on the exception. In the shift mode the lane's ports have 5 ns
outside, the block's 4 ns plus 1 ns across the north strip, except
``lane_reset`` with 4 ns, which leaves 1 ns of the 10 ns period for its
path to the ready outputs. The status
memory's arcs carry a 10% derate at every corner because its Liberty view
is typical only.

9. Changes from the first architecture
======================================

The design as built differs from the first architecture in these points.

.. table:: Changes

   ==============================  ==========================================  ==========================================
   Point                           As built                                    Reason
   ==============================  ==========================================  ==========================================
   Restart point                   R is found in the restart unit from the     a chain or tree of comparators over eight
                                   lanes' reports by an all-pairs compare and  lanes does not fit one cycle, and the
                                   registered one cycle after the reports      all-pairs form saves the top's report
                                                                               register
   Spine                           every signal to the lanes, head tag,        the strip is 470 um long, so a lane input
                                   vstart, R, count, flush and dispatch        needs a register near its lane
                                   included, passes one register per segment
   Window AND                      not registered, the decision is taken from  it gives back the cycle that the spine
                                   the chain end                               register costs on the restart path
   Restart outputs                 one stage between the decision and          lines ``restart_valid`` up with the
                                   ``restart_valid``                           spine and lane trim registers
   Flush                           every accepted dispatch goes to the lanes   a dispatch accepted in cycle t - 2 must
                                   and the lane flush lasts two cycles         end flushed in the lanes, so that its
                                                                               late writebacks raise no error
   Commit scan                     four entries from the head                  the retire count is at most four, so the
                                                                               fifth to eighth entries cannot retire
   vstart store                    four banks by tag modulo 4                  consecutive tags of one cycle fall in
                                                                               different banks, which removes a select
                                                                               per bit
   Head broadcast                  registered in the commit unit before the    keeps the head select and vstart read
                                   spine                                       off the spine's path, at one cycle of
                                                                               the head-move margin
   Lane and block size             55.08 x 172.8 um lane, 532.656 x            112 entries, chosen by trial synthesis,
                                   242.190 um block                            give 26,352 cells a lane
   ==============================  ==========================================  ==========================================

10. Version 2 as an ECO
=======================

Version 2 is a functional ECO on the routed top of release 1.3. Release
1.3's RTL, constraints, scripts and locked testbench stay as they are, and
``make`` still rebuilds and signs off its databases. The lanes do not
change. The ECO is a sequence of scripted stages on the top's database after
its flavour swap pass, each of which saves its own database in the flow
variant ``head_timer``.

.. table:: ECO stages

   ======================  ============================================  ====================================
   Stage                   Work                                          Script
   ======================  ============================================  ====================================
   Patched copy            RTL, testbench and model patches applied to   ``eco/head_timer.mk``
                           a copy under ``build/eco/head_timer/``
   Synthesis               the copy's top, with the release's synthesis  ``eco/head_timer.mk``
                           settings and lane views
   Cone copy               the changed registers' fan-in cones copied    ``flow/top/head_timer_patch.py``
                           into the routed top, dead gates swept, new
                           registers made scan flops in the top's
                           chains, clocked from a nearby ``vclk`` leaf
                           buffer that drives no commit scan register
   Repair and placement    fill removed, repair of the ECO's cells and   ``flow/top/head_timer_place.tcl``
                           nets alone with the margins of the timing
                           ECO, then legalisation of the new cells with
                           every start cell locked
   Route                   the ECO's nets routed with every other net    ``flow/top/eco_route.py``,
                           held as special wires, and every other net's  ``scripts/def_wires.py``
                           wires compared with the start
   Fill and extraction     fill restored, antenna check, extraction in   ``flow/top/head_timer_fill.tcl``,
                           a session of its own                          ``flow/top/eco_extract.tcl``
   Flavour swaps           setup repair by threshold voltage swaps       ``flow/top/eco_vt.tcl``,
                           alone, which move no cell or wire             ``flow/top/eco_vt_apply.py``
   ======================  ============================================  ====================================

The new cells are placed west of the east column, because the column's
held wires over a new cell block its pins. The route stage stops after a
fixed number of iterations. When violations remain, a second round routes
again, with the ECO's nets, the held neighbours that the violations name,
except nets of the commit unit, whose paths carry the top's least setup
margin. A second round was allowed only once the cause of the old ECO
round's 'pin not visited' failure had been found: a route on a database
written after extraction, whose wires OpenRCX had re-encoded
(``runs/top_r35_pin_not_visited.rst``). The ECO's route therefore always
reads a database written before extraction.

The ECO's own targets were set from the patch before its first layout run,
in ``signoff/vrob_head_timer.toml``: at most twice the patch's 356 cells
added, no start cell moved, and at most twice the patch's 460 nets
rerouted.
