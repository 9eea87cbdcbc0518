ECO route with every wire copied back from the DEF that a session read
======================================================================

Run ``eco-route-17`` is the route stage, final stage and stream of
``eco/eco.mk`` at commit ``236df5b`` (``make eco -o
build/tfb_chip_eco/5_repair.odb``, 8 threads), on the same repair-stage
database as ``eco-route-14`` to ``eco-route-16``, 04:53 to about 05:15 UTC on
2026-12-26.

.. image:: eco_route_17.png

Its stage messages equal those of ``eco-route-16`` line for line, but for the
counts of the copies, which now take every wire:

.. code-block:: text

   route: 26738 held nets took their released wires again, patches included
   route: repair round 0: 28567 nets that no changed cell touches took the route's wires again
   route: repair round 1: slack met; 28569 nets took the route's wires with their patches again
   route: 26737 released nets kept their wires, 1 released nets routed again where they stood in the way
   final: wns 0.000 ns, tns 0.000 ns, hold 0.034 ns, overflow 0, 29833 cells, 515226 um2

A script over the released DEF and this run's final DEF found the routing
text of 26,737 of the 26,738 held nets equal, the one freed net aside
(``u_host_link/u_response_fifo/net6345``); on ``eco-route-16`` 8,011 held
nets differed in text with their shapes unchanged. No sign-off run was made
on this layout; the same commit's route stage was run on the clean build of
``clean-build-3``.
