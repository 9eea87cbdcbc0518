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

The stage's end check on a bad input
------------------------------------

In a scratch copy of the project (its own ``flow/`` and ``eco/``, the
released build linked, the stage's lists copied), this run's
``6_route_repaired.odb`` was extracted once more and written back, which
drops every patch (49,714 patches on 19,931 nets before, none after, counted
with ``wire_patches``). ``eco/route_finish.tcl`` then stopped as it must::

   route: 8010 released nets kept their wires, 1 released nets routed again where they stood in the way
   Error: route_finish.tcl, 42 18727 held nets lost or changed their released wires: _02_ _03_ _04_ _06_ _10_ _11_ _14_ _15_ ...

A first try with ``flow/`` linked rather than copied ran the stage's end on
this build's own database instead (``flow/common.tcl`` takes the project
from its own place) and passed; it wrote this build's ``6_route.odb`` again
from the same input.

Known weaknesses of the stage
-----------------------------

* The placement among the held wires judges a pin's access by one Via1
  place clear of the held Metal1, Via1 and Metal2 shapes, each shape taken
  over its row's whole height: on ``eco-route-14``'s database it flagged 777
  new cells, where the route's report showed 452 blocked. The cells it moves
  needlessly move nearer their nets or stay near, but they move.
* The guard inside ``copy_wires`` (a copied wire must print as its source)
  was not seen to fail on a bad input.
* The global route's hold estimate at the kick capture SRAM's data pins
  (-0.255 ns at fast) stays far from the extraction's (+0.034 ns or more).
  Those nets are held, so the global-route repair leaves them, and the
  stage's hold figure that counts is the repair rounds' on the extraction.
