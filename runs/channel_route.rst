Partition clock tree and routing
================================

Run ``ch-route-1`` took ``tfb_channel`` from the placed database of
``ch-place-3c`` to a routed database and GDS with ``make
build/tfb_channel/final.gds`` on 8 threads, then wrote the three timing views
with ``make channel-views``, one corner a session. Slack is the flow's own
figure, at ``slow_1p08V_125C`` for setup and at both corners for hold, in the
``func`` mode. At the routed stage it rests on the flow's extraction with the
platform's rules, one set of parasitics for both corners.

Stages
------

The tree is built by the tree builder from the clock pin at the middle of the
north edge, with leaves of at most eight sinks, 100 um between buffers and no
dummy loads. The three SRAMs form the builder's macro tree and the 1,817 scan
flops its register tree. The SDC is then read again with the tree built, so
that the port budgets count from the mean arrival at the registers, and setup
and hold are repaired at both corners. A second session reads the ``shift``
constraints and repairs hold there; it found no violation. Global routing
holds Metal2 back by 0.65 and Metal3 by 0.5, and the upper layers by 0.15.
Filler cells are placed before detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells
     - area (um2)
   * - global placement (``ch-place-3c``)
     - 0.477
     - 0.000
     - -0.688
     - 0
     - 27,346
     - 353,055
   * - clock tree and repair
     - 0.336
     - 0.000
     - 0.101
     - 0
     - 28,325
     - 380,579
   * - global route and repair
     - 0.135
     - 0.000
     - 0.066
     - 0
     - 28,427
     - 381,810
   * - detailed route, extracted
     - 0.335
     - 0.000
     - 0.003
     - 0
     - 28,429
     - 381,821

Cells and area leave out filler cells. Detailed routing ended with no
violation in 3 minutes 39 seconds of its first run, and the check after it
found one antenna violation, which one diode and a second routing pass
cleared. Hold at the routed stage is 3 ps above zero against a repair margin
of 0.08 ns, so the whole sign-off run at the fast corner is the figure to
trust.

The register clock arrivals at slow, from the tree's stage with placement
parasitics, spread from 1.52 to 1.71 ns, and the SRAMs lie at 1.58 to 1.64 ns
inside that range. ``report_clock_skew`` gave 1.08 ns for the same tree, since
it sets an early path of one corner against a late one of another. The slow
view gives the clock pin a tree path of 1.26 to 1.43 ns and the fast view 0.68
ns.

Utilization, as the plan defines it (cell area over the core less the SRAMs
and their halos), is 52.9% at the floorplan and 64.9% in the routed database,
by ``LEVEL=tfb_channel DATABASE=final`` with ``scripts/check_floorplan.tcl``,
which also traced the chain through the hold buffers: 1,817 of 1,817 scan
flops.

.. image:: channel_route.png

Not yet checked at this point: the whole sign-off run, which follows in
``channel-signoff-1``.
