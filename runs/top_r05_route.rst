.. ===========================================================================
.. top_r05_route.rst  Top run 5, first routing
.. ===========================================================================

=============================
Top run 5: first routing
=============================

1. Run
======

Run 4's database was routed. Global routing ended without overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M6              748504        142546           19.04%             0 /  0 /  0
   M7              492474          6582            1.34%             0 /  0 /  0
   Total          6206831        960585           15.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 600342 um

Detailed routing fell from 10,593 markers after the first pass to 3 by the
15th pass and kept those 3 to the end, all on the lanes' clock nets:

.. code-block:: text

   violation type: Short
     srcs: inst:g_lane\[2\].u_lane net:clknet_1_0_1_vclk
     bbox = (147.2640, 194.3570) - (147.2880, 194.4000) on Layer M5
   violation type: Metal Spacing
     srcs: net:VDD net:clknet_1_0_1_vclk
     bbox = (28.7680, 194.3570) - (28.7840, 194.5390) on Layer M7

2. Cause and fix
================

The lane's clock pin is an M6 bar at the middle of its north edge, which
the top can only reach from M7 above it. With the lanes on a plain pitch of
59.184 um the pin fell under an M7 supply strap in lane 0, and near a strap
or a reserved band in lanes 2 and 4, so the router reached it from M5
through the lane's obstruction. ``flow/top/floorplan.py`` now steps each
lane east on the 0.432 um grid until its clock pin lies 0.25 um clear of
every reserved band and M7 strap. The channels become 4.5 to 7.6 um, within
the 10 um limit. The row halo beside the lanes then grows to half the
widest channel (3.834 um): at 2.16 um the flow left row pieces of 1.08 um in
the wider channels, whose end caps sat under the channel blockages and
failed detailed placement (``DPL-0004 Placed in rows check failed (8448)``).
The die grows to 532.656 x 242.190 um.

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Die                          517.97 x        532.66 x
                             235.44 um       242.19 um
Channels                     4.104 um        4.536-7.560 um
Router markers               3               see run 6
===========================  ==============  ==============

The routing ran on the scratch lane abstract and its figures are
estimates.
