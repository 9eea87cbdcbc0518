ECO on the clean 1.0 build, first route with held wires: stopped at antennas
===========================================================================

Run ``eco-route-8`` is ``make eco`` (FLOW_THREADS=9) at commit ``28337cd``
on the 1.0 database of ``clean-build-2``, 17:38 to 19:20 UTC. Its stages up to
the repair gave the cones, scan insertion points, placement and clock leaves
of ``eco-route-3`` (1,231 cells created, 630 removed; chains 0 to 3 at 152,
142, 22 and 69 um from the response registers; 1,234 new cells placed, none
of the released cells moved, largest legalizing move 225.2 um). The repair in
``func`` may now buffer the released nets whose pins the ECO changed, and
1,827 nets were new or changed (1,825 in ``eco-route-3``).

Route
-----

.. code-block:: text

   route: changed nets, pass 0: 1827 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 892 nets named in violations, 372 of them held and now freed
   route: changed nets, pass 1: 2199 nets to route, 26366 held, 372 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 6 diodes on 6 nets
   route: antenna diodes, first round 0, pass 0: no violation left
   route: first round 1, 1 diodes on 1 nets
   route: antenna diodes, first round 1, pass 0: no violation left
   route: first round 2, 2 diodes on 2 nets
   route: antenna diodes, first round 2, pass 0: no violation left
   [INFO ANT-0002] Found 3 net violations.

The route of the changed nets held every released wire but those of 372
nets, which stood where new cells' pins needed access, and left no violation.
Each round of antenna diodes then routed all 2,199 free nets afresh, which
broke the antenna rule on other nets each time (6, 1, 2 and 3 nets in four
rounds, never the same net twice), and the stage stopped at its limit of
three rounds. Diodes and routed-wire repairs now route only the nets that
they touch (``eco-route-9``).
