Sign-off of eco-route-13 with the router's patches copied back
==============================================================

Run ``eco-signoff-3`` is ``signoff run signoff/tfb_chip_eco.toml -j 5
--record``, 00:54 to 01:55 UTC, on the layout of ``eco-route-13`` whose
route stage ended, at commit ``9f7b3a5``, by copying each net's wires with
the detailed router's patches back from the released layout's DEF (21,356
nets) and from the route's DEFs (1,539, 7 and 2 nets), then ``make eco``
again for the final database and stream. The copy was taken out of the
stage after this run.

.. code-block:: text

   SIGNOFF FAIL tfb_chip-eco1 (not signed off): 27 passed; failed: routing, drc, lvs, record; open: goals; not applicable: rebuilt, faults
   figures: ... cell_area_um2=5.1525e+05 wire_length_um=3.6166e+06 power_mw=188.93 period_ns=8.5034 setup_slack_ns=0 hold_slack_ns=0.05118 timed_endpoints=17698 ...

Passed: ``lock``, ``design``, ``size``, ``placement``, ``structure``,
``antenna``, ``equiv``, ``crossings``, ``frozen``, ``coverage``,
``parasitics``, ``electrical``, ``slack`` (setup 0.000 ns, the borrowing
latch; hold +0.051 ns), ``corners``, ``grid``, ``clocks``,
``constrained``, ``sdc``, ``exceptions``, ``power`` (188.93 mW), ``bench``,
``macros``, ``ir``, ``rtl``, ``gatesim``, ``levels``, ``mutants``.

Failed or open:

.. code-block:: text

   routing: Min_Area Metal2 7661, Metal3 1767, Metal4 568; Metal_Spacing Metal2 170, Metal4 14; Short Metal3 5
   lvs: 5 shorts, among them u_capture/net7010 with u_regmap/eco_lane_error_count[59]
   drc: M2.b 166, M2.d 8038, M3.d 1860, M4.b 14, M4.d 615; TM2.bR clean (the pending row had nothing left under it)
   goals: nets_rerouted 7726 (at most 1900); cells_added and cells_moved within theirs
   record: 19 figures written to runs/signoff.csv (the pending row had nothing left under it)

The copied patches of held wires came back after the new wires had been
routed beside wires without them, and they made spacing faults and shorts
there; the minimum-area faults fell only from 8,206 to 7,661 on Metal2, as
many held wires' paths had been re-encoded by then and no longer matched the
released DEF's. The held ``core_clk`` trunk no longer meets the core ring's
TopMetal2 spacing (``TM2.bR``, which failed in ``eco-signoff-1``). The
figures in runs/signoff.csv for ``tfb_chip-eco1`` come from this run; the
layout that the stage now makes differs from this one by the copied patches
only, which this run's figures other than the wire length do not see.
