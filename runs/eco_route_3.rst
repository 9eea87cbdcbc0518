ECO layout of release 1.1 on the clean 1.0 build
================================================

Run ``eco-route-3`` is the ECO flow of commit ``b5bceb1`` (``make
signoff-tfb_chip_eco``, FLOW_THREADS=10) on the 1.0 database that this
session's ``make layout`` built from an empty build folder on a clean
checkout of ``cb2fa41``. The cone, scan, placement and clock stages gave the
same figures as the trials on the 1.0 build of ``6379abb`` (the same removed
cells, insertion points and feeds), as the release's own rebuild gives the
same layout.

.. image:: eco_route_3.png

Stages
------

.. code-block:: text

   cones: 64 new registers, 65 changed, 1167 cone cells, 406 boundary nets
   cones: 1231 cells created
   cones: 630 cells of the old cones removed
   scan: chain 2 takes 16 flops between u_schedule/state\[3\]$_DFF_PN0_ and u_schedule/state\[0\]$_DFF_PN1_, 22 um from the response registers
   place: 1234 new cells placed, 0 released cells moved, largest legalizing move 225.2 um
   clock: u_regmap/eco_clock_leaf_9 for 8 flops, fed from clkbuf_5_25_0_clock_trunk_2_net_regs 19 um away at 3.279 ns, 0.131 ns padded
   route: global route: setup -0.033 ns at slow, hold 0.035 ns at fast
   route: round 0, 48 diodes on 46 nets
   route: round 1, 1 diodes on 1 nets
   route: routed: setup -0.196 ns at slow, hold -0.000 ns at fast
   route: 3 cells of the ECO sized on the routed wires, 9 nets routed again
   final: wns 0.009 ns, tns 0.000 ns, hold -0.000 ns, overflow 0, 29872 cells, 515351 um2

The four chains' insertion points lie 22 to 152 um from the response
registers, each between two flops of one ``core_clk`` leaf, so no lockup
latch was added. The eight new leaves take their feed from three tree nets of
the central band, with 0.124 to 0.386 ns of delay cells ahead of them.

.. list-table:: Release 1.0 against the ECO (flow's extraction at the sign-off's capacitance units)
   :header-rows: 1

   * - figure
     - ``chip-route-22``
     - ``eco-route-3``
   * - worst setup, func, slow
     - 0.000 ns
     - +0.009 ns (``kick_read[58]``)
   * - worst hold
     - +0.034 ns
     - -0.000 ns (``lane_error_count[32]/SCD``)
   * - cells, fill and pads aside
     - 29,112
     - 29,872
   * - cell area
     - 504,753 um2
     - 515,351 um2
   * - global route overflow
     - 0
     - 0

The routed-wire repair took setup from -0.196 ns (``rsp_rdata[27]``, the
copied read mux) to +0.009 ns with three cells sized up. The hold figure of
the flow's report rounds to zero at a new flop's scan input; the sign-off's
figures below decide.
