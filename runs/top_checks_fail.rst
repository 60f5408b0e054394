.. ===========================================================================
.. top_checks_fail.rst  Own checks seen to fail on faulty databases
.. ===========================================================================

========================================
Own checks on faulty databases
========================================

1. Run
======

``tests/cases/bad_layout.py`` wrote four copies of run 5's routed database
(scratch lane abstract), each with one fault, and the project's own checks
ran on them and on the unchanged database:

============  =============================================  ================
Copy          Fault                                          Check
============  =============================================  ================
m7_track      a signal wire on the first reserved M7 track   reserved_m7
trunk         10 um of M4 on a clock trunk net               trunk_layers
padding       an inverter moved against a scan flop          padding
slvt          9,912 buffers, inverters and 2-input gates     slvt_share
              swapped to SLVT
============  =============================================  ================

2. Results
==========

Every planted fault failed its check, and the unchanged database passed the
reserved-track, padding and SLVT checks:

.. code-block:: text

   === m7_track
   CHECK FAIL reserved_m7: 126 bands of 16 tracks, 9716 M7 shapes, 1 on reserved tracks
     _00000_ wire at x 3.072-3.104, y 19.984
   === trunk
   CHECK FAIL trunk_layers: 91 trunk nets (237 leaf nets), 3285 um on M6,M7, 243 wires elsewhere, 0 unrouted
   === padding
   CHECK FAIL padding: 5277 pin-dense instances, 1 with a neighbour closer than one site
     g_lane\[7\].u_segment.disp_tag\[0\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) and _13638_ 0.000 um apart
   === slvt
   CHECK FAIL slvt_share: 50.2% (10115 of 20139 cells, at most 25.0%)
   === unchanged
   CHECK PASS padding: 5277 pin-dense instances, 0 with a neighbour closer than one site
   CHECK PASS reserved_m7: 126 bands of 16 tracks, 9715 M7 shapes, 0 on reserved tracks
   CHECK PASS slvt_share: 1.0% (203 of 20139 cells, at most 25.0%)

The unchanged database itself failed the trunk check, with 242 trunk wires
off M6 and M7 (up to 67 um of M4 on the net to four lanes' clock pins), so
the trunk fault showed as one wire more. That finding led to
``flow/top/trunk_guides.tcl`` (run 8).

The flat timing script (``scripts/flat_timing.tcl``) has not been run: it
needs both levels' sign-off output folders, and the lane's did not exist.
