ECO trial: a delay cell ahead of each chain's first new scan input
===================================================================

Run ``eco-route-4`` tried the fix that run ``eco-checks-1`` named for the
flat hold miss at ``u_regmap/lane_error_count[32]/SCD``: the scan stage put
an ``sg13g2_dlygate4sd1_1`` between the released flop and the first new
flop of each chain. The ECO ran from the scan stage on the 1.0 build of
``6379abb`` (FLOW_THREADS=12); the change was not kept.

.. code-block:: text

   route: global route: setup -0.371 ns at slow, hold 0.037 ns at fast
   route: routed: setup -0.570 ns at slow, hold 0.048 ns at fast
   route: 9 cells of the ECO sized on the routed wires, 28 nets routed again
   final: wns -0.410 ns, tns -0.920 ns, hold 0.048 ns, overflow 0, 29892 cells, 515555 um2
   -0.410   15     u_regmap/lane_error_count[19]$_DFFE_PN0P_/Q   u_regmap/lane_error_count[25]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-route-3``
     - ``eco-route-4``
   * - worst hold, flow's report
     - -0.000 ns
     - +0.048 ns
   * - worst setup before the routed repair
     - -0.196 ns
     - -0.570 ns
   * - worst setup, final report
     - +0.009 ns
     - -0.410 ns

The four delay cells moved the start positions of the placement stage, which
sets each new cell at the mean of the cells that it connects to, and the
count's increment came out spread differently. The repair on the routed
wires sized nine cells and saw +0.042 ns on the extraction it had read, but
the 28 nets that it routed again were not extracted anew in that session,
and the final extraction found -0.410 ns. Two causes stand for the next run:
the placement of the new cones, which spreads a cone over up to 225 um, and a
routed repair that is not judged on a fresh extraction before the stage
ends.
