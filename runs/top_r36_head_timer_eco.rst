.. ===========================================================================
.. top_r36_head_timer_eco.rst  Head timer ECO on the routed top
.. ===========================================================================

==========================================================
Top runs 36 and 38 to 40: head timer ECO on the routed top
==========================================================

1. Change
=========

Version 2 adds the head timer (interface specification, section 3.6) as a
functional ECO on the top of release 1.3 after its flavour swap pass. The
RTL patch adds ``vrob_head_timer.sv`` and widens the configuration's write
data and ERROR_STATUS. Synthesis of the patched copy with the release's
settings gives 7 registers with a new next state (``u_config.axil_rdata[3]``
to ``[9]``) and 46 new registers. The patch stage copies their fan-in cones
into the routed top and sweeps the gates that the change leaves dead.

.. table:: Size of the patch

   ==============================  ========
   Figure                          Value
   ==============================  ========
   new registers                   46
   gates in the copied cones       310
   cells copied                    356
   dead cells removed              37
   nets of the patch               460
   boundary nets                   117
   ==============================  ========

The goals in ``signoff/vrob_head_timer.toml`` were set from these figures
before the first layout run: at most 712 cells added, no start cell moved,
and at most 920 nets rerouted. The patch stage compares 6,444 outputs and
unit inputs of the kept cells with the patched netlist, 41 of them
(counters and ERROR_STATUS bits 0 to 2) on random vectors only. 225 inputs
of kept units lie on renamed nets and are not compared there, which leaves
them to sign-off's ``equiv``.

2. Runs
=======

Run 36 was made on an earlier build of release 1.3's top, runs 38 to 40 on
top run 37, the rebuild of release 1.3 (``release_r07_rebuild.rst``). Each
run is one ``make head-timer`` at 8 flow threads.

.. table:: Head timer ECO runs

   ===  ==============================  ==========================================  ======================================
   Run  Change                          Result                                      Next
   ===  ==============================  ==========================================  ======================================
   36   first route trials, every       16 violations left after 13 iterations,     new cells kept west of the east
        other net held                  then 4 with 15 neighbours released          column, a second round that releases
                                        (M2 shorts and end-of-line spacing against  the neighbours that violations name
                                        held nets in the configuration area and
                                        over the east column); stopped
   38   west shift after repair, two    routed clean in round 2 and stopped at the  wire comparison allows the swept
        route rounds                    wire comparison (37 nets that are not in    nets; the stage was then completed
                                        the route list differ: the swept nets).     from the route on with that change.
                                        Sign-off: 43 pins over the slew limit, one  Shift and legalisation before repair,
                                        port (``axil_wvalid``) meets logic without  slew repair on placement estimates,
                                        a buffer                                    copied port loads behind the port's
                                                                                    buffer chain, hold mend
   39   fixes of run 38                 sign-off: 31 M2 shorts and 15 LVS shorts    held nets whose M1 and M2 wires cross
                                        where held M1 and M2 wires cross new        a new cell routed again, new registers
                                        cells, 90 ps of clock slew at TT on a new   beyond the leaf reach moved beside
                                        ``cfg_clk`` flop 190 um from its leaf       their leaf buffer
   40   fixes of run 39                 see section 4                               sign-off of version 2
   ===  ==============================  ==========================================  ======================================

A run with only the shift moved ahead of repair was stopped in its route,
once its log showed that repair_design again found no slew miss.

Run 38's slew misses have one cause. The repair ran before the new cells
were moved west of the east column, and the cone's nets, which the patch
makes outside the repair session, had no parasitics there, while the start
nets that gained loads kept their extracted ones. The repair therefore saw
no miss. ``u_config.timeout_seen_q[1]/D`` was driven over about 180 um by an
``INVx1`` (0.511 ns against 0.32 ns at SS), and the scan enable net of the
new ``vclk`` flops had 48 loads on one buffer 55 um away. Its port fault
came from a hold buffer ahead of the input buffer of ``axil_wvalid``: the
patch attached a copied load behind an input buffer only when the port's
single load was that buffer.

In run 39 the new cells are moved and legalised first, and repair_design
runs on placement estimates before the start's parasitics are read. In a
trial of that stage alone it buffered 17 slew and 4 capacitance misses with
58 buffers. Hold repair then stopped with RSZ-0064 on the new write data
registers, 11 ps short at FF with 842 ps of setup to spare, so the stage
adds one buffer a round ahead of any ECO endpoint below the 10 ps hold
margin (11 buffers in the trial).

3. Route
========

The route stage reads a database written before extraction, since a route
on a database that OpenRCX had re-encoded is what failed the old second
round (``top_r35_pin_not_visited.rst``). Every other signal net is held as
special wires in a scratch session, and only the ECO's new wires are copied
back. In run 38 the first round left 16 violations after 10 iterations
(2,331 s), all M2 shorts between ECO nets and held nets, at x = 278 to
295 um near the north edge and x = 482 to 487 um beside the east column.
The second round released the 13 held neighbours that they named (none of
the commit unit) and routed the 552 nets clean in 8 iterations (1,038 s).

.. code-block:: text

   eco_route: scratch route: 2331 s, 16 violations in .../6_0_routed_drc.rpt
   head_timer_release: 16 violations name 30 nets, 13 held neighbours released: _0011_ _0016_ _0079_ _0405_ _0705_ net2320 net2324 net290 net6516 net6519 net6527 net6530 net9390; 0 of the commit unit stay held:
   eco_route: scratch route: 1038 s, 0 violations in .../6_0_routed_drc.rpt
   def_wires: 26999 nets, 26946 with wires, 589 differ, 589 of them of the 589 allowed, 0 others

The 13 released neighbours are rerouted nets that are not the ECO's own,
which the goal's wording (the ECO's own nets only) does not allow. They
are counted in ``nets_rerouted``.

Run 39's route was clean in the scratch session, with three rounds: 22
violations after the first, one M2 short after the second with 9
neighbours released (against ``net6527``, which the first round had not
named), and none after the third with 10. Sign-off then found 31 M2 shorts.
Every one lies where a held net's M1 or M2 wire crosses a new cell's pins or
obstructions, or the ECO wire that reaches such a pin. The new cells stand
on former fill sites, and the start's low wires pass over some of them. The
scratch session holds those wires as special shapes, and the router reports
no short between a special wire and a cell. In run 40, 147 held nets whose
M1 or M2 shapes cross one of the 444 new cells lose their wires and are
routed with the ECO's nets. Six of them belong to the commit unit.

.. code-block:: text

   head_timer_overlaps: 147 held nets cross 444 new cells on M1 and M2 and are routed again, 6 of them of the commit unit: u_commit/_03747_ u_commit/net6460 u_commit/net6472 u_commit/net6456 u_commit/net6464 u_commit/net6477
   eco_route: scratch route: 885 s, 0 violations in .../6_0_routed_drc.rpt
   def_wires: 26999 nets, 26946 with wires, 728 differ, 728 of them of the 732 allowed, 0 others

Run 40's first round routed the 695 nets clean in 885 s, so no release
round ran. Against the start, 728 nets differ, every one of them on the list
of 732 that the comparison allows (the 695 routed and the 37 that the sweep
removed).

4. Result
=========
Sign-off of run 40 (``signoff run signoff/vrob_head_timer.toml -j 7
--record``) passed 29 checks and failed one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 75 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 469 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vrob_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL vrob_head_timer (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``levels`` failed because ``designs/vrob_head_timer.json`` named the copy's
lane RTL under ``build/eco/head_timer/rtl/lane/``, while the lane's run had
judged the committed ``rtl/lane/`` files of the same content. The patch does
not touch the lane, so the design file now names the committed lane files,
and ``--only levels`` then passed. The first run's power check ran before
the lane's own sign-off in the same build folder had ended, so its power
(11.74 mW) counted the lanes by their Liberty views only. A second full run
on the same databases, with the corrected design file and the lane's run in
place, passed every check:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS vrob_head_timer: 30 passed; not applicable: antenna, rebuilt, faults, record

Its power is 84.79 mW at the workload (84.73 mW in release 1.3), and its
static IR drop 0.52% on VDD and 0.50% on VSS. Its timing figures equal the
first run's.

.. table:: Release 1.3's top against version 2, sign-off and own checks

   ==============================  ====================  ====================
   Figure                          Top run 37 (1.3)      Top run 40 (v2)
   ==============================  ====================  ====================
   setup at SS, TT, FF (ps)        +20.2, +207.6,        +21.4, +201.4,
                                   +262.8                +264.0
   hold at SS, TT, FF (ps)         +27.5, +14.9, +7.6    +23.2, +13.9, +6.0
   flat setup at SS (ps)           +20.2                 +21.4
   flat hold at FF (ps)            +7.6                  +6.0
   flat ``vclk`` skew SS (ps)      76.4                  81.2
   hold at the lane inputs, flat   +15.67                +15.67
   at FF (ps)
   cells at synthesis              16,168                16,597
   cells added, moved, removed     n/a                   444, 0, 37
   nets rerouted                   n/a                   728
   cell area (um2)                 3,109.9               3,160.6
   delay cells, block              9,445                 9,466
   DRC, LVS                        0, pass               0, pass
   scan chains 32 and 35           65, 1,050             77, 1,084
   ==============================  ====================  ====================

The ECO stage of run 40 (``make head-timer``, synthesis of the patched copy
and the final report and GDS included) took 24.1 minutes of wall time at 8
threads: 1.3 minutes of synthesis, 1.5 of patch, repair and placement, 15.3
of route, and 6 of fill, extraction, the swap pass, report and GDS. The
top's full flow took 47.7 minutes in the rebuild (``release_r07_rebuild.rst``).

5. Not done
===========

- The ``--release`` run of the ECO's configuration was not made.
- The change's rule that only the ECO's own nets are rerouted is not met:
  147 held neighbours, 6 of them of the commit unit, were routed again
  because their low wires cross new cells. Setup at SS stays +21.4 ps.
- The new cells were placed without regard to the held wires. Placing them
  only on sites that no held M1 or M2 wire crosses was not tried.
