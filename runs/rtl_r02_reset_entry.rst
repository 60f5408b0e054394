.. ===========================================================================
.. rtl_r02_reset_entry.rst  Reset entry decided by one flop per domain
.. ===========================================================================

==============================================
RTL repair after release 1.4: reset entry edge
==============================================

1. Fault
========

The reset repairs of ``rtl_r01_reset_repairs.rst`` rest on the top and
every lane taking a ``vrst_n`` assertion at the same ``vclk`` edge
(design specification section 6.3). The synchroniser ``vrob_reset_sync``
set both of its stages asynchronously, so its output ``vclk_reset`` rose as
soon as ``vrst_n`` fell, and every register behind it sampled that
asynchronous edge on its own: the early tracking reset register, the
dispatch ready register, and in each of the eight spine segments the reset
register that drives ``lane_reset`` and five synchronously cleared
broadcast registers. These registers lie along the width of the block. An
assertion that reaches some of them before the setup time of edge a and the
others after it is taken at edge a by the first and at edge a + 1 by the
others, and a register inside the window can go metastable and settle
either way. A restart could then come out without its trim masks, trim
masks without a restart, or the dispatch port accept a transfer while the
lanes were in reset. The ``cfg_clk`` side had the same structure: the
configuration synchroniser's output ``cfg_reset`` was sampled by the AXI4-Lite
channel registers, CTRL, ERROR_STATUS and the register that holds off the
counter clear.

A zero-delay RTL simulation cannot show this, so the structural check
gives the structure before and after.

2. Structure before and after
=============================

``scripts/reset_reach.py`` now also fails when a synchroniser's output, the
last asynchronously reset flops of a chain, reaches the next state of more
than one flop or black box input bit beside the chain's own flops. On the
RTL before the repair (``tests/reset_entry/async_output.patch`` restores
the former synchroniser on a copy; ``make reset-reach-bad``) it reads:

.. code-block:: text

   vrob: cfg_reset (synchroniser output of cfg_rst_n, asserted 1) reaches 13 flop inputs
   vrob: vclk_reset (synchroniser output of vrst_n, asserted 1) reaches 90 flop inputs
   cfg_reset is sampled by 13 flop or black box input bits, at most 1 allowed:
     u_config.address_held_q, bresp_error_q, bvalid_q, data_held_q, error_status_q[2:0],
     reset_held_q, retire_limit_q[2:0], rresp_error_q, rvalid_q
   vclk_reset is sampled by 90 flop or black box input bits, at most 1 allowed:
     g_lane[0..7].u_segment.disp_valid_q[3:0], flush_q, point_valid_q, reset_q,
     retire_count_q[2:0], trim_request_q (11 bits in each of 8 segments)
     u_dispatch_input.ready_q
     u_reset_control.track_reset_early_q
   RESET REACH FAIL: 0 flops not forced, 2 synchroniser outputs sampled by 103 flop or black box input bits

The repair keeps the asynchronous set on the first stage only. The second
stage samples the first like any other register, so it alone decides at
which edge the domain takes the assertion, and ``vclk_reset`` and
``cfg_reset`` are register outputs at assertion as at release. On the
repaired RTL (``make reset-reach``) each asynchronous signal reaches one
flop:

.. code-block:: text

   vrob: u_reset_control.u_cfg_sync.stage0_q (synchroniser output of cfg_rst_n, asserted 1) reaches 1 flop inputs
   vrob: u_reset_control.u_vclk_sync.stage0_q (synchroniser output of vrst_n, asserted 1) reaches 1 flop inputs
   u_reset_control.u_cfg_sync.stage1_q   1  cfg_clk  u_reset_control.u_cfg_sync.stage0_q   forced 1
   u_reset_control.u_vclk_sync.stage1_q  1  vclk     u_reset_control.u_vclk_sync.stage0_q  forced 1
   RESET REACH PASS

The second stage may itself go metastable on an assertion close to an edge,
as the first stage may on a release; it has the rest of the cycle to
settle before the registers behind it sample it, as a two-flop
synchroniser's first stage has before its second.

3. Edges
========

Every register of the reset entry now follows the second stage, so each
domain takes an assertion one edge later than before, all registers
together; the release is unchanged.

.. table:: Reset entry, ``vrst_n`` asserted in cycle a, ``cfg_rst_n`` before ``cfg_clk`` edge E1

   ===========================================  ================  ================
   Event                                        Before            After
   ===========================================  ================  ================
   ``vclk_reset`` high                          cycle a, at once  from edge a
   spine reset, early tracking reset, dispatch  edge a            edge a + 1
   ready register
   ``disp_ready``, every ``wb_X_ready`` low     cycle a + 1       cycle a + 2
   ``restart_valid``, ``trim_valid`` low        cycle a + 2       cycle a + 3
   ``retire_valid`` low                         cycle a + 3       cycle a + 4
   ``cfg_reset`` high                           at once           from E1
   AXI4-Lite ready and valid outputs low        at once           after E1
   CTRL and the other configuration registers   E1                E1 + 1 cfg_clk
   reset                                                          edge (E2)
   first transfer after a release               edge 4 (vclk),    unchanged
                                                edge 2 (cfg_clk)
   ===========================================  ================  ================

Interface specification section 3.5, design specification section 6.3 and
integration notes section 4 give the new edges. The testbench's checks of
the first cycles of a tracking reset moved with them (ready outputs judged
from cycle a + 2, restart and trim from a + 3, the restart cases due up to
a + 2 expected whole), and it now counts retires and restarts of those
cycles into its view of RETIRE_COUNT, RESTART_COUNT and FAULT_STATUS, which
take them until the tracking reset clears them: with the wider window, a
FAULT_STATUS read in ``test=resets`` found a restart in cycle a that the
view had left out.
