ECO route with the router's patches held, stopped in its second pass
====================================================================

Run ``eco-route-14`` is the route stage of ``eco/eco.mk`` at commit
``26ab587`` (``make eco -o build/tfb_chip_eco/5_repair.odb``, 8 threads),
on the database of the ECO's repair stage of ``eco-route-13`` (same build,
same scripts up to the repair but for comments and the name of the released
DEF in ``eco/common.tcl``), 02:33 to 03:00 UTC on 2026-12-26. It was stopped
in the route's second pass, once the first pass's result had decided the
next change.

What it showed
--------------

The export took the held wires with their patches from the released DEF:

.. code-block:: text

   route: 26829 released nets keep their wires, 1827 nets new or changed
   route: 18728 held nets took their released wires with their patches again
   route: changed nets, pass 0: 1830 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 870 nets named in violations, 361 of them held and now freed

18,728 of the 26,829 held nets had lost patches since the clock stage's
extraction. The first pass of the route ended after its 8 iterations with
1,512 violations. Read from its report (``6_route_drc_0.rpt``), by the
nets that each names:

.. code-block:: text

   963 Short          held and new net   Metal2
   282 Short          new nets only      Metal2
   134 Metal Spacing  new nets only      Metal2
    89 Metal Spacing  held and new net   Metal2
    44 other kinds and layers

The violations between a held and a new net touch 455 cells of the new
nets, 452 of them new cells and 3 released ones; 26 lie away from any cell
of the new net. The new cells lie under held Metal2 wires where their pins
have no access left, and the pass freed the 361 held nets that the report
names; each of them is routed again and counts as rerouted against the
ECO's goal of 1,900 nets (1,830 new or changed nets already).

A first form of the check in ``eco/access.tcl`` (any held shape within
0.3 um of a pin, in a scratch session on this run's ``6_route_0_base.odb``)
flagged 982 new cells and moved 785, and found no place for 197 within
8 rows and 60 um. The form committed (a Via1 place on the pin with 0.36 um
clear of every held Metal1, Via1 and Metal2 shape, within 16 rows and
100 um) flagged 777 cells, all 452 at the shorts among them, and moved 772
(median 15.1 um, 90% within 68.6 um, largest 154.6 um), 5 without a place;
``check_placement`` passed.
