.. ===========================================================================
.. lane_progress.rst  Current state of the lane partition
.. ===========================================================================

=======================
Lane partition progress
=======================

1. Views
========

The lane's views stand in ``build/lane/views`` (``vrob_lane.lef``,
``vrob_lane_slow.lib``, ``vrob_lane_typical.lib``, ``vrob_lane_fast.lib``).
They were written by ``make lane-views`` from the ECO database of run 10
(``eco/6_final`` with its extracted parasitics), one corner a session and
without a port driver, so they carry the lane's own clock latency (282 ps
mean at the registers, slow corner). Views of the placed lane of run 09
(``3_place`` of the base variant) are kept in ``build/lane/views_place``.
Figures that rest on the memories' typical-only model are estimates. The
outline is 55.08 x 172.8 um, and ``vclk`` is an M6 pin at the middle of the
north edge (x 27.34 to 27.74 um).

2. State
========

The lane holds 112 entries. It is routed, with its ECO, and streamed to GDS
(``build/lane/results/asap7/vrob_lane/eco/6_final.gds``, picture in
``lane_layout.png``). A whole sign-off run passes every check but two:
setup (+4.6 ps) and hold (+7.5 ps) in both modes at every corner, clock pin
slew (30.8 ps at TT), port register spread, routing with no marker, slew and
load, power (9.12 mW), IR drop (0.25%), LVS, equivalence and the netlist
bench. The DRC deck flags the ``vclk`` pin shape twice (M6.W.3), and the
sign-off record row is not written. 13 clock trunk wires lie off M5 and M6.
``lane_r09_gate_copies.rst`` gives the detail.
