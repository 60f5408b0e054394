.. ===========================================================================
.. interface.rst  Ports, registers and port behaviour of vrob
.. ===========================================================================

==========================================
Grison-VROB interface specification
==========================================

1. Overview
===========

Grison-VROB (``vrob``) tracks the element status of every vector uop in
flight, retires uops in order and turns the lowest faulting element of the
oldest uop into a restart point. Element e of a uop is held by lane
``e mod 8`` at lane-local index ``e div 8``. A uop has at most 512 elements.

The block runs on two synchronous clocks. ``vclk`` (1.25 ns) clocks all
tracking logic. ``cfg_clk`` (2.5 ns) clocks the AXI4-Lite slave and the
configuration registers. Its rising edges coincide with every second rising
edge of ``vclk``. Every port is sampled and driven on the rising edge of its
clock.

In this document a transfer on a valid/ready port happens at the rising
edge at which both ``valid`` and ``ready`` are high. Cycle ``t`` is the
clock period that ends with edge ``t``, so a value that a register takes at
edge ``t`` is visible at the port in cycle ``t + 1``.

This document describes version 2 of the block (ID.VERSION = 0x02), which
adds the head timer of section 3.6. Version 1 lacks it (section 4.4).

The block has these parameters. ``UOP_ENTRIES`` is fixed at build time.

.. table:: Parameters

   ==================  ========  =============================================
   Name                Value     Meaning
   ==================  ========  =============================================
   ``UOP_ENTRIES``     112       uop tags in flight, tags 0 to UOP_ENTRIES - 1
   Lanes               8         lane L holds elements with e mod 8 = L
   Elements per lane   64        lane-local index j = e div 8
   Retire width        4         uops retired per cycle at most
   Dispatch width      4         uops dispatched per cycle at most
   ==================  ========  =============================================

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following ports are on the north edge.

.. table:: Clock, reset and scan ports

   ==================  ====  =====  ========================================
   Port                Dir   Width  Function
   ==================  ====  =====  ========================================
   ``vclk``            in    1      vector clock, 800 MHz
   ``cfg_clk``         in    1      configuration clock, ``vclk`` divided by 2
   ``vrst_n``          in    1      tracking reset, active low, asynchronous
                                    assertion
   ``cfg_rst_n``       in    1      configuration reset, active low,
                                    asynchronous assertion
   ``scan_en``         in    1      scan shift enable, 0 in functional mode
   ``scan_in``         in    36     scan chain inputs
   ``scan_out``        out   36     scan chain outputs
   ==================  ====  =====  ========================================

Chains 4L to 4L + 3 run through lane L. Chains 32 to 35 run through the top
level. In shift mode both clocks run at 10 ns with ``scan_en`` at 1.

2.2 Dispatch
------------

The dispatch port is on the south edge at the east end and is sampled on
``vclk``. Slot k occupies bits ``[7k+6:7k]`` of ``disp_tag``,
``[9k+8:9k]`` of ``disp_vstart`` and ``[10k+9:10k]`` of ``disp_vl``.

.. table:: Dispatch ports

   ==================  ====  =====  ========================================
   Port                Dir   Width  Function
   ==================  ====  =====  ========================================
   ``disp_valid``      in    4      slot k carries a uop
   ``disp_ready``      out   1      all four slots are accepted
   ``disp_tag``        in    28     uop tag of each slot
   ``disp_vstart``     in    36     first active element of each slot
   ``disp_vl``         in    40     end of the active range, exclusive
   ==================  ====  =====  ========================================

A uop's active elements are those with ``vstart <= e < vl``. A uop with
``vl <= vstart`` has no active element and retires without writebacks.
``vl`` above 512 is treated as 512.

2.3 Writeback
-------------

Each lane has three writeback ports on the south edge, sampled on ``vclk``.
The fields of lane L are packed as the L-th field of each vector, for
example ``wb_load_mask[64L+63:64L]`` and ``wb_load_tag[7L+6:7L]``.

.. table:: Writeback ports (X is arith, load or store)

   ========================  ====  =====  ====================================
   Port                      Dir   Width  Function
   ========================  ====  =====  ====================================
   ``wb_X_valid``            in    8      a writeback for lane L
   ``wb_X_ready``            out   8      lane L accepts a writeback
   ``wb_X_tag``              in    56     uop tag
   ``wb_X_mask``             in    512    bit j: element 8j + L completed
   ``wb_load_fault``         in    8      the writeback reports a fault
   ``wb_load_fault_index``   in    48     lane-local index j of the fault
   ``wb_store_fault``        in    8      as for load
   ``wb_store_fault_index``  in    48     as for load
   ========================  ====  =====  ====================================

``wb_X_ready`` is high whenever the lane is out of reset. A mask bit counts
the element as complete. The core must not set the faulting element itself
in the mask. Should it do so, the lane clears that bit of a load or store
writeback with ``wb_X_fault`` high before the memory write and the count,
so the faulting element is never counted as complete.

2.4 Retire, restart and trim
----------------------------

Retire and restart are on the south edge at the east end. Each lane's trim
port lies at the lane's span of the south edge. All are driven on ``vclk``.

.. table:: Retire, restart and trim ports

   ======================  ====  =====  ====================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ====================================
   ``retire_valid``        out   4      thermometer code, slot k retires
   ``retire_tag``          out   28     tag of slot k in ``[7k+6:7k]``
   ``restart_valid``       out   1      a precise fault restart
   ``restart_tag``         out   7      tag of the faulting uop
   ``restart_element``     out   9      restart point R
   ``trim_valid``          out   8      lane L trim mask is valid
   ``trim_mask``           out   512    bit j of lane L: element 8j + L
                                        keeps its old value
   ======================  ====  =====  ====================================

2.5 AXI4-Lite
-------------

The AXI4-Lite slave is on the north edge and is sampled on ``cfg_clk``.
Addresses are 12 bits and data 32 bits. ``axil_awprot`` and ``axil_arprot``
are not provided.

.. table:: AXI4-Lite ports

   ==================  ====  =====  ========================================
   Port                Dir   Width  Function
   ==================  ====  =====  ========================================
   ``axil_awvalid``    in    1      write address valid
   ``axil_awready``    out   1      write address ready
   ``axil_awaddr``     in    12     write byte address
   ``axil_wvalid``     in    1      write data valid
   ``axil_wready``     out   1      write data ready
   ``axil_wdata``      in    32     write data
   ``axil_wstrb``      in    4      byte strobes
   ``axil_bvalid``     out   1      write response valid
   ``axil_bready``     in    1      write response ready
   ``axil_bresp``      out   2      OKAY (0) or SLVERR (2)
   ``axil_arvalid``    in    1      read address valid
   ``axil_arready``    out   1      read address ready
   ``axil_araddr``     in    12     read byte address
   ``axil_rvalid``     out   1      read data valid
   ``axil_rready``     in    1      read data ready
   ``axil_rdata``      out   32     read data
   ``axil_rresp``      out   2      OKAY (0) or SLVERR (2)
   ==================  ====  =====  ========================================

3. Operation
============

3.1 Dispatch
------------

When ``disp_ready`` is high, every slot whose ``disp_valid`` bit is high is
accepted at that edge. ``disp_ready`` is low only in cycles t - 1 and t of a
restart whose ``restart_valid`` is in cycle t (section 3.3) and during a
tracking reset (section 3.5). The core allocates tags in increasing order
modulo ``UOP_ENTRIES`` and dispatches them in that order, lower slots first,
so the valid slots of one cycle carry consecutive tags. The block does not
check the order. After a reset of ``vrst_n`` the head is the tag of the
first uop dispatched.

The writebacks of a uop dispatched at edge h may be presented from cycle
h + 3 onward. That is the first cycle after the dispatch reaches the lane's
input register, and the block counts such a writeback.

3.2 Completion and retire
-------------------------

A uop is done in a lane when the number of mask bits written back for it
in that lane equals its number of active elements in that lane. A uop is
ready when it is done in every lane and has no fault. Each active element
must be written back exactly once, by one port. This includes elements that
the vector mask or the tail policy leave unwritten, because the block sees
no vector mask and counts only against ``[vstart, vl)``. Overlapping masks
or bits outside the active range are a protocol violation and leave the
uop's status undefined. A writeback with an empty mask and no fault is legal
and completes nothing. A uop whose masked-off elements are not reported
never retires.

The block retires ready uops in tag order from the head, up to four per
cycle and up to ``CTRL.RETIRE_LIMIT``. ``retire_valid[k]`` is high only if
``retire_valid[k-1]`` is high, and ``retire_tag`` slot k carries
``(head + k) mod UOP_ENTRIES``. A retired tag may be dispatched again from
the cycle after its ``retire_valid`` is high.

The retire latency is at most 8 cycles while ``RETIRE_LIMIT`` is 4. It is
counted from the latest of the edge of the writeback transfer of the last
element of the uop or of any older uop, and the edge at which the uop
becomes one of the four oldest valid uops, to the first cycle in which
``retire_valid`` names it. A uop becomes one of the four oldest at its
dispatch edge, or at the edge that ends the cycle in which ``retire_valid``
names the uop that was fourth ahead of it. A uop with no active element
counts from the edge of its dispatch.

The retire rate is 4 uops per cycle whenever at least four uops are ready at
the head and ``RETIRE_LIMIT`` is 4. Each lane port accepts one tag per
cycle, so uops that have elements in every lane complete at most three per
cycle.

3.3 Faults and restart
----------------------

A load or store writeback with ``wb_X_fault`` high reports that lane-local
element j = ``wb_X_fault_index`` of the uop faulted. The faulting element
must be an active element of the uop, or the uop may never restart. Each lane
keeps the lowest j reported for each uop. The restart point R of a uop is the lowest
faulting element position ``8j + L`` over all lanes.

The block restarts when the head uop has a fault in some lane and every
active element below R is complete. The restart latency is at most 13
cycles. It is counted from the latest of the edge of the fault report that
sets R, the edge of the writeback of the last active element below R, and
the edge at which the uop becomes the head, to the cycle of
``restart_valid``. A uop becomes the head at the edge that ends the cycle in
which ``retire_valid`` names the last older uop, or at its dispatch edge if
no older uop is valid.

In the cycle t in which ``restart_valid`` is high:

* ``restart_tag`` is the head tag and ``restart_element`` is R.
* ``trim_valid`` is high in every lane, and trim bit j of lane L is set
  exactly when 8j + L >= R. ``trim_valid`` is low in every other cycle.
* ``disp_ready`` is low in cycles t - 1 and t. Every uop dispatched before
  cycle t, including the faulting uop, is removed.
* Any dispatch offer that is not yet accepted is cancelled. The core holds
  its offer while ``disp_ready`` is low, as usual, but withdraws it in cycle
  t + 1 and offers the faulting uop's tag from then on. Because
  ``disp_ready`` is low in cycles t - 1 and t, a cancelled offer is never
  accepted.

The head stays at the faulting uop's tag, and dispatch resumes there.
Writebacks for a removed uop that arrive before its tag is dispatched again
are dropped without an error. The tag cannot tell two attempts of one uop
apart, so before the core dispatches a removed uop's tag again it must
deliver or cancel every writeback of the removed uop that is still
outstanding, a slow load included. A writeback of the removed attempt
presented at or after the new dispatch edge would be counted for the new
attempt and could let it retire early.

The faulting element's own mask bit is never counted (section 2.3), so an
element that faults below the current restart point R never appears
complete. The window below a stale, higher R therefore cannot complete, and
the restart waits for the lower R.

3.4 Requests that meet
----------------------

The following table gives the outcome wherever two requests meet on one
entry, register or port.

.. table:: Outcome of meeting requests

   ===================================================  ===================
   Case                                                 Outcome
   ===================================================  ===================
   Two writeback ports of a lane name one tag in a      both counted, the
   cycle                                                counts add
   Load and store report a fault for one tag in one     the lower index is
   lane in a cycle                                      kept
   A fault index above the uop's current first fault    ignored
   Two dispatch slots name one tag in a cycle           DISPATCH_ERROR set,
                                                        the lowest slot is
                                                        used
   A dispatch names a tag that is still valid           DISPATCH_ERROR set,
                                                        the entry is
                                                        re-initialised
   A writeback names a tag that is not valid and was    dropped,
   not removed by a restart                             WRITEBACK_ERROR set
   A tag at or above UOP_ENTRIES on any port            dropped,
                                                        TAG_ERROR set
   A writeback names a tag removed by a restart         dropped, no error
   A retired tag is dispatched again                    the old status is
                                                        not seen
   AXI4-Lite write and read of one register at one      the read returns the
   edge                                                 old value
   A clearing write and a new event on one status bit   the event wins
   HEAD_TIMEOUT or RETIRE_LIMIT written while the       section 3.6
   head timer counts
   ===================================================  ===================

3.5 Resets
----------

``vrst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through a synchroniser in their own domain. Edge 0 of a release is the first
rising edge of the domain's clock at which the reset input is high.

A reset of ``vrst_n`` alone removes every uop. Below, ``vrst_n`` is asserted
in cycle a, so edge a is the first ``vclk`` edge after the assertion. The
block takes the assertion at edge a, wherever in cycle a it falls.
``disp_ready`` and every ``wb_X_ready`` are low from cycle a + 2, so no
transfer is accepted from edge a + 2 on. A transfer accepted at edge a or
a + 1 is removed with every other uop. ``restart_valid`` and
``trim_valid`` are low from cycle a + 3, and ``retire_valid`` from cycle
a + 4. A retire or restart in an earlier cycle is complete, and a restart
comes out with its trim masks. The same holds at power-up once ``vrst_n``
has been asserted. The configuration registers (CTRL and ERROR_STATUS) keep
their values. After a tracking reset no tag is valid or removed, so a
writeback before the tag's next dispatch sets WRITEBACK_ERROR. After release
the ready outputs rise in cycle 4, so the first dispatch or writeback is
accepted at edge 4.

A reset of ``cfg_rst_n`` alone returns the configuration registers to their
reset values, holds ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` low from the cycle after the first
``cfg_clk`` edge after ``cfg_rst_n`` is asserted, and drops any transfer in
progress. CTRL takes its reset value at the second ``cfg_clk`` edge after
``cfg_rst_n`` is asserted, and governs ``retire_valid`` as a write at that
edge does (section 3.6). Tracking continues with the reset configuration.
An error event whose bit would load before ``cfg_clk`` edge 2 of the release
is lost. After release the ready outputs rise in cycle 2 of ``cfg_clk``, so
the first address is accepted at ``cfg_clk`` edge 2.

A reset of either domain never creates or repeats a counter clear, and
never sets an ERROR_STATUS bit by itself. Event counters lose no event while
only ``cfg_rst_n`` is asserted. A write that would take effect at the second
``cfg_clk`` edge after ``cfg_rst_n`` is asserted is lost, and a
COUNTER_CLEAR among them clears nothing. A COUNTER_CLEAR that took effect at
an earlier edge is applied in full.

A reset of ``vrst_n`` alone clears the head timer. A reset of ``cfg_rst_n``
alone returns CTRL.HEAD_TIMEOUT to 0, which stops and clears the timer
(section 3.6). Neither raises a HEAD_TIMEOUT event.

3.6 Head timer
--------------

A uop that never completes, for example after a lost writeback or a fault
reported on an element that is not active, stalls retire. The head timer
reports such a stall in ERROR_STATUS.HEAD_TIMEOUT. It counts ``vclk``
cycles in which uops are in flight and none retires, and raises one event
when the count reaches the limit L = 2^(n + 5) cycles, where
n = CTRL.HEAD_TIMEOUT (1 to 15, so L is 64 to 1,048,576). HEAD_TIMEOUT = 0
turns the timer off. Its reset value is 0.

The timer takes its inputs from registers outside the commit scan, so in
cycle c it judges the block as it stood in cycle c - 1. Cycle c is a
counted cycle when all of the following hold:

* A uop is seen in cycle c. A uop accepted at dispatch edge e is seen from
  cycle e + 3 up to and including the cycle in which ``retire_valid`` names
  it, or the cycle of ``restart_valid`` that removes it.
* ``retire_valid[0]`` is low in cycle c.
* ``restart_valid`` is low in cycles c, c + 1 and c + 2, so no restart is
  in progress.
* RETIRE_LIMIT and HEAD_TIMEOUT are both nonzero in the timer's view. A CTRL
  write that takes effect at ``cfg_clk`` edge E governs ``retire_valid``
  from ``vclk`` cycle E + 3 and enters the timer's view in the same cycle.

Every other cycle clears the count: a retire, a restart, a cycle in which
no uop is seen, RETIRE_LIMIT = 0 (a retire held by the limit is not a stall)
and HEAD_TIMEOUT = 0. With RETIRE_LIMIT of 1 or more a ready head always
retires, so a counted cycle is one in which the head is not ready. A head
uop with a fault that waits for an element below its restart point counts,
and so does a head entry that the core never dispatched while younger uops
are valid. A dispatch that names the head's tag again (DISPATCH_ERROR) does
not clear the count, and neither does COUNTER_CLEAR.

The count is 20 bits wide. Before the k-th consecutive counted cycle it
holds k - 1. In the L-th consecutive counted cycle the count holds L - 1,
which is n + 5 ones, and the timer raises the event and expires instead of
counting on. The count therefore never exceeds 2^20 - 1 and never wraps, and
the largest limit, 2^20, is reached exactly. An expired timer holds, with no
further event, until a cycle that is not counted clears both the count and
the expiry. One stall therefore raises one event.

For a uop accepted at dispatch edge d into an empty block, whose last
element is written back at edge w and which retires with ``retire_valid``
in cycle w + 6, the counted cycles are d + 3 to w + 5, that is w - d + 3
cycles. The event is raised, in cycle d + L + 2, when w - d + 3 >= L. If
the uop never completes, the event is raised in cycle d + L + 2 as well.

A change of HEAD_TIMEOUT between nonzero values keeps the count. From the
cycle in which the new value enters the timer's view, the count is compared
with the new limit. A raised limit lets the count go on. A limit lowered to
or below the count raises the event in the next counted cycle. A change of
RETIRE_LIMIT between nonzero values has no effect on the timer. A change of
either field to 0 clears the count and the expiry, so a stall that raised
its event raises another once the field is nonzero again for L counted
cycles.

The event sets ERROR_STATUS.HEAD_TIMEOUT by the rules of the other
ERROR_STATUS bits (section 4.3). The event of cycle c loads the bit at the
first ``cfg_clk`` edge after edge c, and a read whose address is
transferred at a later ``cfg_clk`` edge returns it. A clearing write that
takes effect at the edge at which the bit is loaded loses to the event.
While ``cfg_rst_n`` is asserted no event reaches ERROR_STATUS. When
``vrst_n`` is asserted in cycle a (section 3.5), an event whose bit loads at
``vclk`` edge a + 2 or earlier still sets it, and one that would load at a
later edge of the reset is lost. This holds for every bit, so a timer event
in the cycles between the assertion of ``cfg_rst_n`` and the timer's view of
HEAD_TIMEOUT = 0, or from cycle a + 2 of a ``vrst_n`` reset, is lost.

4. Registers
============

4.1 Access
----------

The slave holds one write and one read in progress. ``axil_awready`` is
high while no write address is held and no write response waits, and
``axil_wready`` while no write data is held and no write response waits.
An address and its data may arrive in either order. The write takes effect
at the edge after the slave holds both, and ``axil_bvalid`` is high from the
cycle after that edge. ``axil_arready`` is high while no read response waits.
``axil_rvalid`` rises in the cycle after the address transfer, with data
from the registers as they stood at that edge. Address bits 1 and 0 are
ignored. Every writable field lies in the lowest byte, so only
``axil_wstrb[0]`` acts. An address that is not in the register map reads 0
and returns SLVERR. A write to it has no effect and returns SLVERR. A write
to a read-only register has no effect and returns OKAY. A read of
COUNTER_CLEAR returns 0 and OKAY.

4.2 Register map
----------------

The register map is as follows. Offsets are byte addresses.

.. table:: Register map

   ======  ==================  ======  =====================================
   Offset  Name                Access  Function
   ======  ==================  ======  =====================================
   0x000   ID                  RO      identification
   0x004   CTRL                RW      retire limit and head timeout
   0x008   STATUS              RO      reset and occupancy status
   0x00C   ERROR_STATUS        W1C     sticky protocol errors
   0x010   COUNTER_CLEAR       WO      clears the event counters
   0x014   RETIRE_COUNT        RO      uops retired
   0x018   RESTART_COUNT       RO      restarts
   0x01C   FAULT_STATUS        RO      last restart point
   ======  ==================  ======  =====================================

4.3 Fields
----------

Every bit not listed reads 0. The fields are as follows.

.. table:: Register fields

   ==================  ======  ================  ===========  ==============
   Register            Bits    Field             Reset        Function
   ==================  ======  ================  ===========  ==============
   ID                  31:16   IDENT             0x5652       "VR"
   ID                  15:8    VERSION           0x02         block version
   ID                  7:0     ENTRIES           UOP_ENTRIES  tags tracked
   CTRL                2:0     RETIRE_LIMIT      4            most uops
                                                              retired per
                                                              cycle, 0 holds
                                                              retire, values
                                                              above 4 act as 4
   CTRL                7:4     HEAD_TIMEOUT      0            0 turns the head
                                                              timer off, n = 1
                                                              to 15 sets its
                                                              limit to
                                                              2^(n + 5)
                                                              ``vclk`` cycles
   STATUS              0       TRACK_RESET       -            ``vrst_n``
                                                              reset active
   STATUS              1       EMPTY             -            no valid uop
   ERROR_STATUS        0       DISPATCH_ERROR    0            duplicate or
                                                              valid tag
                                                              dispatched
   ERROR_STATUS        1       TAG_ERROR         0            tag at or above
                                                              UOP_ENTRIES
   ERROR_STATUS        2       WRITEBACK_ERROR   0            writeback to a
                                                              tag that is not
                                                              valid
   ERROR_STATUS        3       HEAD_TIMEOUT      0            the head uop
                                                              made no progress
                                                              for the head
                                                              timer's limit
   COUNTER_CLEAR       0       CLEAR             -            1 clears
                                                              RETIRE_COUNT
                                                              and
                                                              RESTART_COUNT
   RETIRE_COUNT        31:0    COUNT             0            wraps at 2^32
   RESTART_COUNT       31:0    COUNT             0            wraps at 2^32
   FAULT_STATUS        31      VALID             0            a restart has
                                                              happened
   FAULT_STATUS        22:16   TAG               0            its tag
   FAULT_STATUS        8:0     ELEMENT           0            its R
   ==================  ======  ================  ===========  ==============

RETIRE_COUNT, RESTART_COUNT and FAULT_STATUS are kept in the ``vclk``
domain and are cleared by ``vrst_n`` and by COUNTER_CLEAR, which also clears
FAULT_STATUS.VALID. A COUNTER_CLEAR that takes effect at ``cfg_clk`` edge E
clears the retires and restarts of ``vclk`` cycles up to E. Those from cycle
E + 1 on are counted and kept in FAULT_STATUS.

An event of the dispatch port at ``vclk`` edge e loads its ERROR_STATUS bit
at the first ``cfg_clk`` edge at or after e + 2, and an event of a writeback
port at the first ``cfg_clk`` edge at or after e + 3 (section 3.6 gives the
head timer's). A read whose address is transferred at a later ``cfg_clk``
edge returns the bit.

A read whose address is transferred at edge A returns the state as follows.
RETIRE_COUNT, RESTART_COUNT and FAULT_STATUS hold the ``retire_valid`` and
``restart_valid`` of cycles up to A - 1. STATUS.EMPTY is 1 when no uop
accepted at edge A - 2 or earlier is still in flight in cycle A. A uop
leaves flight in the cycle of the ``retire_valid`` or ``restart_valid`` that
retires or removes it, so a read can return EMPTY = 1 while a dispatch at
edge A - 1 meets the last retire. STATUS.TRACK_RESET is 1 for an address
edge from the second ``vclk`` edge after ``vrst_n`` is asserted to edge 4 of
its release.

4.4 Version 1
-------------

Version 1 of the block (ID.VERSION = 0x01) has no head timer. In version 1,
CTRL bits 7:4 and ERROR_STATUS bit 3 read 0 and ignore writes, and
``axil_wdata`` bits 7:3 are not read. Everything else in this document
applies to both versions.
