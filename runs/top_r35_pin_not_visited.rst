.. ===========================================================================
.. top_r35_pin_not_visited.rst  Cause of the second ECO round's router failure
.. ===========================================================================

==================================================================
Top run 35: cause of the second ECO round's router failure
==================================================================

1. Cause
========

The second ECO round (Top run 28, section 2, and Release 1.2 rebuild,
section 2) loaded the first round's routed database, ran
``extract_parasitics`` in the same session, and later ran
``detailed_route``. The router then reported about 3,200 nets with ``pin not
visited``. Many of them were nets that the round had not touched. It also
reported 27 ``checkConnectivity break`` nets and crashed.

OpenRCX keeps the geometry of every wire, but it rewrites how the wire is
encoded. It orders each net's segments into long paths that step through
consecutive vias (``VIA12 VIA23 ( * y ) VIA23 ( x * )``), and it drops
the router's patches. The detailed router reads existing wires from the
database when it starts. Its reader takes a segment's layer from the path's
first layer and the last via only, and never from the layer that the path
has reached. A segment that follows a via back down is therefore read one
layer too high, for example an M2 stub on M3. When the stub is the one that
reaches a pin, the router sees the net as open at that pin.

The connectivity check at the end of iteration 0 then prints ``pin not
visited`` for each such net that the iteration touched. The ``#guides`` in
that line counts the net's path segments and vias, not its guides. Every
net kept its guides in every trial (248,428 guides read). So the guides
play no part, and the lines are printed after iteration 0, not while the
guides are read.

2. Trials
=========

Every trial starts from release 1.3's routed ECO database (``6_1_eco.odb``
of the ``eco`` variant, with its SDC). It runs ``global_route
-start_incremental``, destroys the wires of the five nets of
``u_commit/_10140_``, runs ``global_route -end_incremental`` and then
``detailed_route -droute_end_iter 30``, at 3 flow threads. The trials
differ only in what happens before the incremental route, as the following
table shows.

=====  ====================================================  ===========  ===========  ============================
Trial  Before the incremental route                          Pin not      Violations   Outcome
                                                             visited      after
                                                                          iteration 0
=====  ====================================================  ===========  ===========  ============================
A      nothing                                               0            37           routed, 0 violations after
                                                                                       iteration 1
B      ``extract_parasitics`` in the same session            3,371        1,153,585    28 ``checkConnectivity
                                                                                       break``, segmentation fault
C      nothing, on a database written by B after its         3,371        1,153,585    as B
       extraction
D      as B, with every wire copied before the extraction    0            37           as A
       and put back after it
=====  ====================================================  ===========  ===========  ============================

B reproduces the failure of the second round, and C shows that the fault
travels with the database that the extraction leaves. In C no extraction
ran. D shows that the extraction leaves nothing else behind that the router
trips on. In D the extraction ran in the same session, with its usual
figures (``Extract 26999 nets, 259248 rsegs``), and only the wires were
restored. A and D ran the same two iterations, and in A the untouched
26,941 nets kept their wires exactly.

3. Lines from the logs
======================

Trial B:

.. code-block:: text

   [INFO RCX-0045] Extract 26999 nets, 259248 rsegs, 259248 caps, 332303 ccs
   [INFO DRT-0157] Number of guides:     248428
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 1153585 violations.
   Error: u_restart/_0549_ 1 pin not visited #guides = 11
   Error: _0448_ 2 pin not visited #guides = 6
   Error: fault_chain\[101\] 2 pin not visited #guides = 24
   Error: checkConnectivity break, net _0006_
   Objs not visited:
   frPathSeg: begin (277173 239409 ) end ( 278109 239409 ) layerNum 6
   ...
   Error: checkConnectivity break, net wb_load_mask[319]
   Segmentation fault

Layer number 6 is M3. The segment is horizontal, and in the database it
lies on M2. The net's wire after the extraction is as follows.

.. code-block:: text

   + ROUTED M1 ( 278109 240075 ) VIA12 VIA23 ( * 239409 ) VIA23 ( 277533 * ) ( 277281 * )
     ( 277173 * ) VIA23 ( * 238797 ) VIA23

Trials A and D:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     248428
       Completing 100% with 37 violations.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 0 violations.

B and C printed 3,371 ``pin not visited`` lines, 79 ``Error2: bp.y() >=
ep.y()`` lines and 100 ``marker bloat`` warnings. A and D printed none. The
check's threads interleave their lines, so the net names were read against
the DEF's net list. All 3,371 lines were resolved, to 3,371 nets, and B and
C name the same nets. The crash came while the objects of the 28th broken
net were being listed, so 27 nets were listed in full, as in the second
round.

4. Nets changed by the extraction
=================================

Each net's wire was compared before and after ``extract_parasitics`` in
trial B's session. The DEF files written just before and just after it were
compared, and so were the databases. For each net, the wire was read twice:
as drawn, with the layer followed through every via, and as the router's
reader builds it. The following table gives the counts.

==============================================================  =======
Nets (26,999 in all, 26,946 with wires)                         Count
==============================================================  =======
Encoding of the wire changed (database opcodes)                 26,946
Drawn geometry changed (segments and vias)                      0
Patches changed (``RECT`` shapes 45,953 before, 2,867 after)    18,797
Misread by the router before the extraction                     0
Misread by the router after the extraction                      20,093
``pin not visited`` in trial B                                  3,371
``pin not visited`` and misread after the extraction            3,371
``pin not visited`` and patches changed                         2,934
==============================================================  =======

Every net with ``pin not visited`` is among the 20,093 misread nets. The
dropped patches do not explain the failure, because 437 of the failing nets
lost no patch. The reading of the router's reader matches the tool's own
figures. For 3,216 of the 3,221 lines that were printed whole, the
``#guides`` count equals the number of segments and vias that the reading
gives for that net. Only the misread nets that iteration 0 touched are
checked (the connectivity check takes the nets that the iteration changed),
so the count of failing nets is smaller than 20,093 and varies from run to
run (3,283 and 3,212 in the second round's trials, 3,371 here).

5. Rule for any ECO
===================

``extract_parasitics`` must never run in a session that later runs
``detailed_route``. A database written after ``extract_parasitics`` must
never be routed again or handed over. Extraction runs in a session of its
own that writes only SPEF, as the swap pass after the ECO already does, and
the repair session loads the routed database and reads that SPEF.

The second round can be tried again on this rule: its extraction moves to
a session of its own, and the round reads the SPEF. That trial has not been
run.

6. Not checked
==============

- The trials use release 1.3's ECO database with five rerouted nets, and
  not the second round's own database with its 78 nets. That database is
  not in the release build.
- The description of the router's reader rests on its behaviour (trials C
  and D, the misread net sets and the matching object counts). The
  installed build's source was not read.
- The segmentation fault was not traced further than the listing of the
  28th broken net.
- Trials B and C stopped themselves after iteration 0, after 6 min 34 s of
  detailed routing. A and D ran to the end (11 min 43 s and 12 min 24 s).
