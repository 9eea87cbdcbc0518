ECO route with blocked new cells moved to the nearest free place
================================================================

Run ``eco-route-15`` is the route stage of ``eco/eco.mk`` at commit
``8573e7d`` (``make eco -o build/tfb_chip_eco/5_repair.odb``, 8 threads), on
the same repair-stage database as ``eco-route-14``, 03:01 to 03:24 UTC on
2026-12-26. It was stopped at the start of repair round 2, once setup was
seen to stall.

.. code-block:: text

   route: 18728 held nets took their released wires with their patches again
   route: pin access before the repair: 776 new cells had a signal pin under held wires, 771 moved to free sites, 5 found none
   route: global route: setup -0.345 ns at slow, hold -0.255 ns at fast
   route: repaired on the global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: pin access after the repair: 8 new cells had a signal pin under held wires, 4 moved to free sites, 4 found none
   route: changed nets, pass 0: 1832 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 15 nets named in violations, 8 of them held and now freed
   route: changed nets, pass 1: 1840 nets to route, 26730 held, 8 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 7 diodes on 7 nets
   import: 7 cells added, 7 pins connected, 1840 nets took the routed DEF's wires
   route: routed, repair round 0: setup -1.793 ns at slow, hold 0.034 ns at fast
   route: repair round 0, sized: setup -0.434 ns at slow, hold 0.034 ns at fast
   route: repair round 0: 20069 nets that no changed cell touches took the route's wires again
   route: routed, repair round 1: setup -0.658 ns at slow, hold 0.034 ns at fast
   route: no size of the worst path's ECO cells raises setup past -0.574 ns

What it decided
---------------

* Pin access: the first pass of the route ended with 14 violations after its
  8 iterations (1,512 in ``eco-route-14``) and freed 8 held nets (361). The
  whole first route took 12 minutes (``eco-route-14``: 20 minutes for its
  first pass alone).
* Setup: routed, the counters' worst path (``lane_error_count[32]`` to
  ``[46]``, 16 cells) missed by 1.793 ns, against 0.438 ns in
  ``eco-route-13``. Its nets had 1,648 um of half perimeter at the repair
  stage and 2,315 um after the moves (measured on the two databases in a
  scratch session): the cells of that path moved 0 to 95 um, to the free
  place nearest their own. Sizing on the extraction stalled at -0.574 ns.
* The patches: the repair rounds' copies from the route's DEF ran (20,069
  and 20,099 nets took the route's wires again after the extraction).

The move now takes the nearer of two places by half perimeter, and moves the
other new cells of logic nearer the other pins of their nets
(``eco-route-16``).
