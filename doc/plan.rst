.. ===========================================================================
.. plan.rst  Grison-VROB design specification and physical plan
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
it is presented, and every output comes from a register in the lane. The
lane's ports are as follows.

.. table:: vrob_lane ports

   ======================  ====  =====  ====================================
   Port                    Dir   Width  Function
   ======================  ====  =====  ====================================
   ``vclk``                in    1      clock
   ``lane_reset``          in    1      synchronous reset, active high
   ``lane_index``          in    3      lane number L, tied at the top
   ``scan_en``             in    1      scan shift enable
   ``scan_in``             in    4      scan chain inputs
   ``scan_out``            out   4      scan chain outputs
   ``disp_valid``          in    4      dispatch slots, as at the block
   ``disp_tag``            in    28
   ``disp_vstart``         in    36
   ``disp_vl``             in    40
   ``head_tag``            in    7      tag of the oldest valid uop
   ``head_vstart``         in    9      its vstart
   ``retire_count``        in    3      uops retired from ``head_tag``
   ``flush``               in    1      remove every entry
   ``restart_point_valid`` in    1      R below is valid for ``head_tag``
   ``restart_point``       in    9      R
   ``trim_in_valid``       in    1      trim request from the top
   ``trim_in_mask``        in    64
   ``done_vec``            out   128    entry t valid and done in this lane
   ``fault_vec``           out   128    entry t valid and faulted here
   ``head_fault_valid``    out   1      head entry faulted in this lane
   ``head_fault_index``    out   6      its lowest faulting index j
   ``window_done``         out   1      no active, incomplete element of
                                        the head in [head_vstart, R)
   ``wb_error``            out   1      a writeback was dropped as invalid
   ``tag_error``           out   1      a tag at or above UOP_ENTRIES
   ``wb_arith_*``          mixed        writeback ports, as at the block,
   ``wb_load_*``                        with one lane's fields
   ``wb_store_*``
   ``trim_valid``          out   1      trim mask to the register file
   ``trim_mask``           out   64
   ======================  ====  =====  ====================================

The lane's timing contract is given in cycles after the cycle c in which an
input is presented at the lane's pins. The top level relies on exactly these
figures.

.. table:: Lane timing contract

   ==========================================  ==============================
   Input presented in cycle c                  Effect
   ==========================================  ==============================
   ``lane_reset`` high                         lane in reset from edge c,
                                               ready, error and trim outputs
                                               low from c + 1, status outputs
                                               low from c + 2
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
