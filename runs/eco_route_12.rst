ECO route stage with timing in the released database: first runs
=================================================================

Run ``eco-route-12`` is ``make eco`` at commit ``da64c5c`` on the clean 1.0
build of ``clean-build-2`` (``FLOW_THREADS=6``, from 21:48 UTC), with a
second copy of the clean 1.0 build running the route stage alone one step
ahead (8 threads). Both gave the same figures up to the point where each
stopped; the steps that followed are the commits named below.

.. code-block:: text

   route: global route: setup 0.110 ns at slow, hold -0.255 ns at fast
   route: repaired on the global route: setup 0.267 ns at slow, hold -0.255 ns at fast
   route: changed nets, pass 0: 1828 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 870 nets named in violations, 359 of them held and now freed
   route: changed nets, pass 1: 2187 nets to route, 26379 held, 359 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 8 diodes on 8 nets
   route: antenna diodes, first round 0: no violation left
   import: 8 cells added, 8 pins connected, 2186 nets took the routed DEF's wires
   route: routed, repair round 0: setup -0.383 ns at slow, hold 0.019 ns at fast

The global route's estimate put setup at +0.267 ns after the repair at a
margin of 0.3 ns; on the routed wires, in the released database, it was
-0.383 ns at ``u_regmap/lane_error_count[29]`` (the count's increment, 17
cells of the ECO). The hold figure at fast is the released SRAM inputs' on
the estimate (the same pins keep +0.1 ns routed); routed, the least hold is
+0.019 ns at the first new scan input ``lane_error_count[32]/SCD``.

What stopped, and what followed
-------------------------------

* The resizer's first size change on the routed wires stopped with signal 11
  in the global router's database callback (``GRouteDbCbk::instItermsDirty``
  to ``GlobalRouter::addDirtyNet``), with and without the global route's
  guides in the database. A routed design makes the resizer hand each
  changed net to the global router, which had not routed in that session;
  swapping a master by hand in the same session did not stop. Commit
  ``b0d2337`` routes globally and starts the router's incremental mode in the
  repair session.
* Sizing alone then took setup from -0.383 to -0.067 ns in 20 passes (8
  cells sized up). With buffering allowed, the resizer inserted none on the
  routed wires.
* The route of the 29 nets that the sizing touched left four shorts on
  Metal2 between those nets and wires beside them that 64 iterations did not
  mend, and the route of every free net stood in (30 minutes). Freeing the
  named wires and routing again in the same session stopped with DRT-0218 on
  the first route's guides. Commit ``8880f45`` gives each such route a
  session of its own, up to three.
* At a margin of 0.8 ns the global-route repair sized 29 cells, 26 of them
  released and put back, and inserted 2 buffers; the resizer had taken the
  wires off the 49 held nets of those released cells, which would then have
  been routed again. Commit ``72ed460`` gives them their wires back from the
  repair stage's database (and, in a routed-wire round, from the route's
  DEF, for every net that no changed cell touches).
