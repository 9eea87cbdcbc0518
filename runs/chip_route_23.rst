Release 1.1 chip layout: the shift stage's global route
=======================================================

Run ``chip-route-23`` is the first layout of the chip from the patched RTL
of release 1.1 (commit ``e07bee2`` and the working tree before it, build
folder of its own, FLOW_THREADS=8), on the partition of 1.0 built in the
same folder. It stopped in the repair of ``shift`` after the global-route
stage, whose fresh global route could not remove its overflow.

Stages up to the stop, against the same stages of release 1.0
(``chip-route-22``):

.. list-table::
   :header-rows: 1

   * - stage
     - ``chip-route-22`` (1.0)
     - ``chip-route-23`` (1.1)
   * - synthesis
     - -
     - 20,541 cells with the pads
   * - place
     - wns +0.011 ns, hold -0.591 ns, 22,316 cells, 369,887 um2
     - wns +0.011 ns, hold -0.592 ns, 24,649 cells, 394,131 um2
   * - tree
     - -
     - wns -0.075 ns, tns -0.095 ns, hold +0.101 ns, 26,861 cells
   * - global route
     - wns -0.036 ns, tns -0.040 ns, hold +0.057 ns, overflow 168
     - wns -0.082 ns, tns -0.460 ns, hold +0.025 ns, overflow 384, 29,855
       cells, 513,111 um2
   * - shift repair and route
     - passed
     - 639 buffers in 30 nets and 81 hold buffers, then GRT-0116

The shift stage's route ended after its 50 congestion iterations with:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   TopMetal1         221662         14948            6.74%             1 /  6 / 613
   TopMetal2         151789          8808            5.80%             4 /  1 / 2818
   Total          3135899        501611           16.00%             5 /  9 / 3438
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The overflow lay on the two thick layers, at a usage of 6%. The router's
resource table showed them derated by 26.5% (TopMetal1) and 43.8%
(TopMetal2) for an adjustment of 0.15: a routing cell of 7.2 um holds about
two of their tracks, and the adjustment is rounded down to whole tracks. The
clock nets above the leaves are held to those two layers (flow/common.tcl),
so the route had few tracks there to spare.

The stage was run again four ways in sessions of their own on the saved
global-route database (3 threads each, the stage's repairs unchanged, the
route allowed to end with overflow):

.. list-table::
   :header-rows: 1

   * - route
     - result
   * - as the stage was
     - stopped by hand with the others, after the fourth had ended
   * - clock nets free from Metal3 up
     - stopped by hand
   * - 100 congestion iterations
     - stopped by hand
   * - TopMetal1 and TopMetal2 with no adjustment
     - no overflow after 5 iterations, 39 s; TopMetal1 8.2% and TopMetal2
       0.9% used; 4,091,846 um of wire against 4,319,200 um

On the balanced database before the global-route stage, the same route
with the adjustment converged in func, in shift, and with the clock nets
free (33 to 37 iterations, no overflow), so the stage's repairs had taken
the margin.

Fix
---

The shift stage's route and the whole-chip routes of the routed repair
(flow/eco.tcl) give TopMetal1 and TopMetal2 no adjustment. The global-route
stage and the balance keep theirs, since both ended without overflow. The
shift stage became a make stage of its own (``5_1_shift``), so that its
failure no longer deletes the global-route stage's database, which took 53
minutes to make again.

Not checked: the first three variants were stopped before they ended, so
whether more iterations alone would have converged is not known.
