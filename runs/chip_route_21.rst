TopMetal2 keep-outs beside the ring: global route and detailed route trials
=========================================================================

Cause
-----

``chip-signoff-9`` found one TM2.bR marker at (1819.94, 3900.34) um. The
kit asks 5.0 um between a TopMetal2 line wider than 5.0 um and a line beside
it over a parallel run of more than 50 um. ``clock_trunk_0_net`` ran on
TopMetal2 from x 1432 to 2207 um at y 3898 um, 2.68 um below the core ring's
10 um TopMetal2 side. The technology LEF gives TopMetal2 a single spacing of
2.0 um, so neither router knows the rule. The wire came with the clock
layer range of ``065523a``, which draws the trunk onto TopMetal1 and
TopMetal2.

A probe that reads the routed DEF and lists TopMetal2 segments within 5.0 um
of a TopMetal2 special shape wider than 5.0 um over more than 50 um found
this one segment in ``chip-route-20``'s final DEF, and nothing else. It is a
probe and not the deck: the sign-off's DRC stays the judge.

chip-grt-21: keep-outs from the power grid on
---------------------------------------------

Commit ``416f6d5`` put a TopMetal2 obstruction 3.1 um wider on every side
around each TopMetal2 line wider than 5.0 um (172: the ring's two
horizontal sides on each supply and the straps to the supply pads), made in
the power grid stage and removed before the final database. The 3.1 um and
the router's 2.0 um spacing hold wires 5.1 um off.

The global route of ``chip-route-20``'s balanced chip (the same database as
the clean run's, 4 threads) with these obstructions:

.. list-table::
   :header-rows: 1

   * - figure
     - ``chip-route-20``
     - ``chip-grt-21``
   * - worst setup at global route
     - -0.036 ns
     - -0.121 ns
   * - worst hold at global route
     - +0.057 ns
     - -0.320 ns
   * - TopMetal2 resources
     - 151,789
     - 150,409
   * - ``clock_trunk_0_net`` guides
     - 799 um TopMetal1, 1,598 um TopMetal2
     - 958 um Metal4, 2,650 um Metal5
   * - ``clock_trunk_1_net`` guides
     - 1,073 um TopMetal1
     - 1,181 um Metal4, 1,850 um Metal5
   * - ``host_clk`` mux input net guides
     - 986 um TopMetal1
     - 1,634 um Metal4, 3,175 um Metal5

The worst hold was ``host_rxd[0]`` into its receive stage, whose
``host_clk`` arrival at fast had become 2.863 ns. The global router treats
the clock layer range as a preference, and with the thin TopMetal2 band
along the core's top row it moved whole clock nets, some far from any
obstruction, onto Metal4 and Metal5 with long detours. That is the slow
trunk of ``chip-route-19`` again, so the run was stopped after the global
route, and a clean ``make signoff`` started at ``416f6d5`` was stopped
with it.

chip-route-21: keep-outs only while the detailed router runs
------------------------------------------------------------

Commit ``aa510c3`` makes the same obstructions before each detailed route
(flow/route.tcl and flow/eco.tcl) and removes them before the stage is
saved, so every global route is the one of ``chip-route-20``. The detailed
route of ``chip-route-20``'s global routes (``5_1_grt`` and its guides, 5
threads):

- 172 keep-outs; 0 violations after the first detailed route and after the
  antenna round; 3,476,735 um of wire.
- ``clock_trunk_0_net`` kept its guides and now runs on TopMetal2 at y
  3894 um, 6.68 um from the ring.
- The probe found no TopMetal2 segment closer than 5.0 um to a wide line.

The trims, ECO routes and sign-off of this route were not run here; they
are part of the clean ``make signoff`` of the next record.
