ECO layout of release 1.1 on the clean build of clean-build-3
=============================================================

Run ``eco-route-18`` is ``make eco FLOW_THREADS=9 JOBS=5 -o
build/tfb_channel/views/views.done`` at commit ``236df5b`` in the checkout
of ``clean-build-3`` (runs/clean_build_3.rst), 05:01 to 05:28 UTC on
2026-12-26: the ECO's route stage, final stage and stream, on that build's
own cone, scan, placement, clock and repair stages (made at 04:22 to 04:26
by its ``make signoff`` with the same scripts). Its sign-off is
``eco-signoff-5``, its own checks ``eco-checks-2``.

.. image:: eco_route_18.png

.. code-block:: text

   cones: 1231 cells created
   cones: 630 cells of the old cones removed
   place: 1234 new cells placed, 0 released cells moved, largest legalizing move 225.2 um
   route: 26829 released nets keep their wires, 1827 nets new or changed
   route: 26738 held nets took their released wires again, patches included
   route: placement among the held wires before the repair, pass 0: 776 new cells had a signal pin under held wires, 775 moved to free sites, 1 found none; 246 moved nearer their nets' other pins
   route: placement among the held wires before the repair, pass 1 to 4: 1 blocked cell moved; 485, 212, 84 and 65 moved nearer their nets' other pins
   route: global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: repaired on the global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: placement among the held wires after the repair: 4 blocked cells moved; 60 and 43 moved nearer their nets' other pins
   route: changed nets, pass 0: 1830 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 2 nets named in violations, 1 of them held and now freed
   route: changed nets, pass 1: 1831 nets to route, 26737 held, 1 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 4 diodes on 4 nets
   import: 4 cells added, 4 pins connected, 1831 nets took the routed DEF's wires
   route: routed, repair round 0: setup 0.000 ns at slow, hold -0.025 ns at fast
   route: repair round 0, sized: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: repair round 0: 1 cells sized or added (0 released put back), 2 nets to route again
   route: repair round 1, session 0: no violation left
   route: routed, repair round 1: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: repair round 1: slack met; 28569 nets took the route's wires with their patches again
   route: 26737 released nets kept their wires, 1 released nets routed again where they stood in the way
   final: wns 0.000 ns, tns 0.000 ns, hold 0.034 ns, overflow 0, 29833 cells, 515226 um2

Its ``final.def`` equals that of ``eco-route-17`` (the same scripts on the
repair stage of ``eco-route-13``, 8 threads) byte for byte, and the routing
text of 26,737 of its 26,738 held nets equals the released DEF's, the one
freed net aside.
