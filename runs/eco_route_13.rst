ECO layout of release 1.1 with the released wires held
======================================================

Run ``eco-route-13`` is the ECO's first complete layout from the route stage
that holds the released wires, on a copy of the clean 1.0 build of
``cb2fa41`` (its chip ``final.v`` and ``final.def`` equal those of
``clean-build-2`` byte for byte), with the ECO's stages up to the repair as
in ``eco-route-8``. The route stage ran in two parts, 22:49 to 23:46 UTC:

* ``make build/tfb_chip_eco/6_route.odb`` at commit ``72ed460`` with the
  fix of the commit after it (held wires copied back from DEF), 7 threads:
  the export with the global-route repair, the first route and its antenna
  diodes, then three rounds of the resizer's repair on the routed wires,
  which did not converge (below);
* the repair loop and finish of ``eco/eco.mk`` by hand from repair round 0,
  on that first route's DEF, at commit ``0ee6eed`` (12 threads), whose export
  and first-route scripts are those that made the DEF; the list of released
  nets that the first route freed was taken again from that DEF (358 nets
  whose wires differ from the released ones). Then ``make eco`` made the
  final database, reports and the sealed, filled stream.

.. image:: eco_route_13.png

Stages
------

.. code-block:: text

   cones: 1231 cells created
   cones: 630 cells of the old cones removed
   place: 1234 new cells placed, 0 released cells moved, largest legalizing move 225.2 um
   route: 26829 released nets keep their wires, 1827 nets new or changed
   route: global route: setup 0.027 ns at slow, hold -0.255 ns at fast
   route: 26 released cells put back to their own size and place
   route: 49 held nets took their released wires again
   route: repaired on the global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: changed nets, pass 0: 1830 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 875 nets named in violations, 364 of them held and now freed
   route: changed nets, pass 1: 2194 nets to route, 26374 held, 364 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 6 diodes on 6 nets
   route: antenna diodes, first round 0: no violation left
   import: 6 cells added, 6 pins connected, 2188 nets took the routed DEF's wires
   route: routed, repair round 0: setup -0.438 ns at slow, hold 0.015 ns at fast
   route: u_regmap/eco_fanout_62 to sg13g2_buf_4, setup -0.194 ns
   route: u_regmap/eco__2266_ to sg13g2_nor2_2, setup -0.157 ns
   route: u_regmap/lane_error_count\[19\]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2, setup -0.054 ns
   route: u_regmap/lane_error_count\[17\]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2, setup 0.000 ns
   route: repair round 1, session 0: 2 nets named in violations
   route: repair round 1, session 1: no violation left
   route: routed, repair round 1: setup -0.075 ns at slow, hold 0.034 ns at fast
   route: u_regmap/eco__2567_ to sg13g2_buf_8, setup 0.000 ns
   route: repair round 2, session 0: no violation left
   route: routed, repair round 2: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: repair round 2: slack met
   route: 26380 released nets kept their wires, 361 released nets routed again where they stood in the way
   final: wns 0.000 ns, tns 0.000 ns, hold 0.034 ns, overflow 0, 29835 cells, 515248 um2

The global-route repair's estimate is far from the routed wires for the
ECO's cones: +0.267 ns there, -0.438 ns routed at
``u_regmap/lane_error_count[27]``. Its margin of 0.8 ns spent its effort on
released endpoints (26 released cells sized and put back), and raised the
cones little.

The repair with the resizer on the routed wires
-----------------------------------------------

The first part's three rounds of the resizer's repair on the routed wires
gave, each on the next round's extraction:

.. code-block:: text

   route: routed, repair round 0: setup -0.438 ns at slow, hold 0.015 ns at fast
   route: repair round 0, sized: setup 0.000 ns at slow, hold 0.034 ns at fast
   route: routed, repair round 1: setup -0.459 ns at slow, hold 0.034 ns at fast
   route: routed, repair round 2: setup -0.131 ns at slow, hold 0.034 ns at fast
   route: routed, repair round 3: setup -0.133 ns at slow, hold 0.034 ns at fast

Each cell that the resizer sized lost its nets' wires, and its estimate of
them showed setup met where the next extraction did not. The stage now sizes
the worst path's ECO cells one at a time on the extraction itself, with
every wire standing until the round's route: two rounds met setup, with five
cells and then one sized.

The stage's own checks seen to fail
-----------------------------------

In a scratch copy of the project with this run's stage files:

* the end check of the held wires, given the repaired database with the
  wire of one held net (``_00_``) taken away, stopped the stage:
  ``1 held nets lost or changed their released wires: _00_``; on the
  database as made it passed (26,373 kept in the first part, 26,380 here);
* the import of a route's result, given the first route's DEF with one new
  cell (``u_regmap/eco__1939_``) moved by 0.48 um, stopped the repair round:
  ``the routed DEF holds u_regmap/eco__1939_ as sg13g2_inv_1 at 993120
  1844640, the database as sg13g2_inv_1 at 992640 1844640``.

Cells and nets
--------------

The ECO adds the cone stage's 1,231 cells, the clock stage's leaves and
delay cells, the repairs' buffers and 6 antenna diodes, and removes 630
cells of the old cones; 0 released cells moved. Of the released nets, 361
were routed again where their wires stood over new cells' pin access; every
other released net with wires kept them as released. The sign-off's own
figures of cells added, moved and nets rerouted are in run
``eco-signoff-2``.
