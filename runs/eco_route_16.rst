ECO layout with the new cells placed among the held wires
=========================================================

Run ``eco-route-16`` is the route stage, final stage and stream of
``eco/eco.mk`` at commit ``bde20e2`` (``make eco -o
build/tfb_chip_eco/5_repair.odb``, 8 threads), on the same repair-stage
database as ``eco-route-14`` and ``eco-route-15`` (the ECO's stages up to
the repair of ``eco-route-13``, on the clean 1.0 build), 03:24 to 03:49 UTC
on 2026-12-26: 25 minutes from the export to the sealed, filled stream.

.. image:: eco_route_16.png

Stages
------

.. code-block:: text

   route: 26829 released nets keep their wires, 1827 nets new or changed
   route: 18728 held nets took their released wires with their patches again
   route: placement among the held wires before the repair, pass 0: 776 new cells had a signal pin under held wires, 775 moved to free sites, 1 found none; 246 moved nearer their nets' other pins
   route: placement among the held wires before the repair, pass 1: 1 new cells had a signal pin under held wires, 1 moved to free sites, 0 found none; 485 moved nearer their nets' other pins
   route: placement among the held wires before the repair, pass 2: 0 new cells had a signal pin under held wires, 0 moved to free sites, 0 found none; 212 moved nearer their nets' other pins
   route: placement among the held wires before the repair, pass 3: ... 84 moved nearer their nets' other pins
   route: placement among the held wires before the repair, pass 4: ... 65 moved nearer their nets' other pins
   route: global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: 26 released cells put back to their own size and place
   route: 49 held nets took their released wires again
   route: repaired on the global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: placement among the held wires after the repair, pass 0: 4 new cells had a signal pin under held wires, 4 moved to free sites, 0 found none; 60 moved nearer their nets' other pins
   route: placement among the held wires after the repair, pass 1: ... 43 moved nearer their nets' other pins
   route: changed nets, pass 0: 1830 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 2 nets named in violations, 1 of them held and now freed
   route: changed nets, pass 1: 1831 nets to route, 26737 held, 1 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 4 diodes on 4 nets
   route: antenna diodes, first round 0: no violation left
   import: 4 cells added, 4 pins connected, 1831 nets took the routed DEF's wires
   route: routed, repair round 0: setup 0.000 ns at slow, hold -0.025 ns at fast
   route: repair round 0, sized: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: repair round 0: 20049 nets that no changed cell touches took the route's wires again
   route: repair round 0: 1 sized or added cells had a signal pin under held wires, 1 moved to free sites, 0 found none
   route: repair round 0: 1 cells sized or added (0 released put back), 2 nets to route again
   route: repair round 1, session 0: 2 nets to route, 28567 held
   route: repair round 1, session 0: no violation left
   route: antenna diodes, repair_1 round 0: 1 nets to route, 28569 held
   route: antenna diodes, repair_1 round 0: no violation left
   import: 0 cells added, 0 pins connected, 2 nets took the routed DEF's wires
   route: routed, repair round 1: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: repair round 1: slack met; 20051 nets took the route's wires with their patches again
   route: 26737 released nets kept their wires, 1 released nets routed again where they stood in the way
   final: wns 0.000 ns, tns 0.000 ns, hold 0.034 ns, overflow 0, 29833 cells, 515226 um2

The held-wire check at the stage's end compares the patches too: 26,737
released nets kept their wires, patches included, as the released DEF has
them. The first route's first pass left one violation after its 8
iterations (1,512 in ``eco-route-14``, 14 in ``eco-route-15``). The setup
of 0.000 ns is the release's own (``lockup_3_out`` borrowing from
``u_ch3/scan_out``); the counters' paths are met at the first extraction.
The hold miss of -0.025 ns at the first extraction took one buffer of the
resizer. The global route's hold of -0.255 ns at fast is its estimate of the
kick capture SRAM's data pins, released paths whose wires the extraction
gives +0.034 ns or more.

The DEF of the final database holds 49,815 lines with RECT against the
released DEF's 48,488.

The sign-off runs on this layout are ``eco-signoff-4`` and after.
