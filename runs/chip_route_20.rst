Clock nets on the upper layers and trims to the ninth decile; make signoff at abec483
=====================================================================================

Causes read on chip-route-19
----------------------------

The two trim passes of ``chip-route-19`` did not converge. Its first pass
measured the routed chip with a target of 3.945 ns; the second, on the route
that followed the first pass's edits, found a target of 4.551 ns, and the
``host_clk`` tree, which the first pass had not touched, had moved from 2.322
to 3.420 ns. Read in a session of its own on each stage's own extraction,
the third trunk repeater's input came 0.39 ns later after the new route and
its slew rose from 0.16 to 0.72 ns. The extracted trunk span into the band
(``clock_trunk_1_net``) rose from 0.234 pF and 707 ohm to 0.452 pF and
1,860 ohm, and the host clock mux's input net from 0.101 pF and 225 ohm to
0.533 pF and 2,848 ohm. The guides show the cause: the first route had laid
950 um of the trunk span on TopMetal1, the route after the trims laid it on
Metal3 and Metal4. Every route of the whole chip after a trim pass could
thus move the whole tree, and any one group, by tenths of a nanosecond.

The groups that the second pass left alone moved by -0.08 ns at the median
(standard deviation 0.05 ns) to the final route. The groups that it fed anew
landed up to 0.38 ns from their goal and moved the groups that shared their
feeds: two register leaves hung on ``clkbuf_leaf_64``'s net ended 0.64 ns
late. Groups padded with delay cells mostly landed within 0.06 ns. The
median target put half of the groups on the late side, where only new feeds
or removed cells could act, and one removed 0.64 ns cell left a head 0.4 ns
early. With the SRAM lead of 0.3 ns, the sample capture SRAM's clock was the
chip's earliest sink at 4.009 ns.

Changes
-------

Commit ``065523a``: at the top, clock nets above the leaves are given the
layers from TopMetal1 up (``clock_bottom`` in flow/common.tcl), in every
global route from the balance on. In a global route of ``chip-route-19``'s
balanced chip the router did not hold these nets to that range (43% of
their length on TopMetal1 and TopMetal2, 35% on Metal5, 21% on Metal2 to
Metal4), and the trunk span into the band still ran partly on Metal4 and
Metal5. The range shifts the router's choice towards the thick layers
without fixing it.

Commit ``abec483``, in the trims (flow/tfb_chip/balance.tcl):

- The target is the arrival below which nine tenths of the sinks lie
  (``trim_quantile``), so that most corrections are delay cells.
- A late head's delay cell is replaced by a smaller one where the whole cell
  gave more than the head was late (``shorten_delay``).
- A leaf that clocks registers feeds no other group (``drives_sinks``).
- The SRAM lead is 0.15 ns.

Run on the routed database of ``chip-route-19`` with these trims alone (one
pass, in a scratch folder), the core tree's target became 4.188 ns, 277
groups were padded, none was fed anew, and ``lockup_1_617`` on the host
tree and ``dac_clock_local_0`` stayed late for want of an earlier net.

make signoff from an empty build folder
---------------------------------------

A clean clone of ``abec483`` with an empty build folder ran
``make signoff FLOW_THREADS=7 JOBS=7`` (commit ``9aeccbd`` after it changes
the plan and one comment only). The layout is ``chip-route-20``
(runs/chip_route_20.png), the whole runs are ``channel-signoff-6`` and
``chip-signoff-9``, and the own checks are ``chip-checks-14``. The
partition's flow and views equal those of ``channel-signoff-5`` (insertion
1.339 to 1.538 ns at slow).

Chip stages of ``chip-route-20``:

- Place: wns +0.011 ns, hold -0.591 ns, 22,316 cells, 369,887 um2, equal to
  ``chip-route-19``.
- Balance on global routes: the groups from 3.068 to 3.595 ns after four
  rounds, 21 delay cells and 13 groups fed anew (``chip-route-19``: 3.065 to
  4.472 ns, 47 delay cells and 258 fed anew).
- Global route: wns -0.036 ns, tns -0.040 ns, hold +0.057 ns, overflow 168.
- First trim pass: target 3.594 ns, groups 3.030 to 3.862 ns, 19 groups
  padded, none fed anew. Second pass, on the new route: target 3.653 ns,
  groups 3.382 to 3.902 ns, 4 groups padded (``chip-route-19``: targets
  3.945 and 4.551 ns, groups 3.758 to 5.278 ns before the second pass).
- Final, at the sign-off's units: wns 0.000 ns, tns 0, hold +0.036 ns,
  overflow 168, 29,109 cells, 504,746 um2, no routing violation.
- ``core_clk`` arrivals at slow, read in a session of its own on the flow's
  extraction at the sign-off's units (top registers, SRAMs and latches, and
  each partition pin plus its view's insertion of 1.339 to 1.538 ns): 3.360
  to 3.953 ns, a spread of 0.593 ns (``chip-route-19``: 4.009 to 5.087 ns).
  The latest sinks are the DAC lane 0 launch flops (``dac_clock_local_0``,
  which the trims found late with no earlier net within 800 um), the earliest
  the pin of ``u_ch3`` and the four ``scan_out`` latches.

The run took 235 minutes (make exits with an error, since the chip's whole
run failed).

- ``channel-signoff-6``: ``SIGNOFF PASS`` (29 passed), setup +0.244 ns, hold
  +0.047 ns, 23.7 mW, the same figures as ``channel-signoff-5``.
- ``chip-signoff-9``: ``SIGNOFF FAIL`` on drc, slack, clocks and record.
  Slack and clocks failed only because their pending rows covered nothing;
  every setup, hold, recovery and removal item and every clock item met. DRC
  found one marker of a rule that the router does not apply. LVS, antenna,
  electrical, IR drop (0.61%), power (188.3 mW), gatesim, equivalence, rtl,
  bench, coverage and mutants pass::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row tfb_chip:slack:setup/func/slow_1p08V_125C: remove the row
    fail pending/slew/*: nothing fails under the pending row tfb_chip:clocks:slew/*: remove the row
    fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (1819.94, 3900.34) in tfb_chip
    fail excepted_endpoints: 916, recorded as 912 (within 0.02)

  Setup at slow is 0.000 ns in ``func`` and +1.050 ns in ``shift``, hold
  +0.053 ns at fast in both modes, ``core_clk`` port skew 0.452 ns against
  0.5 ns, and the largest clock pin slew 108.7 ps at typical.
- ``chip-checks-14``: every own check passes, and every bad-input test fails
  as it must::

    PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.092; func fast_1p32V_m40C setup 0.581, hold 0.029; shift slow_1p08V_125C setup 1.032, hold 0.092; shift fast_1p32V_m40C setup 6.070, hold 0.029 (ns)
    PASS core_clk flat slow_1p08V_125C: insertion 3.356 to 3.953 ns (mean 3.643), skew 0.597 ns over 9259 sinks, earliest u_ch3/estimator_wdata[17]$_DFF_P_/CLK, latest u_tx_lane0/dac_clk$_DFFE_PN0P_/CLK
    PASS core_clk flat fast_1p32V_m40C: insertion 1.410 to 1.795 ns (mean 1.602), skew 0.385 ns over 9259 sinks, earliest lockup_2_out/GATE_N, latest u_capture/kick_wdata[14]$_SDFFCE_PN0P_/CLK
    PASS lane table: 8 rows; ADC spread 0.303 ns at most, least margin 0.096 ns
    PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2617 2617 2617 2616

  Utilization, shift-capture and reset-x pass as well.

After the two empty rows were taken out of signoff/pending,
``signoff run signoff/tfb_chip.toml --only slack,exceptions --record`` on
the same build (run ``chip-record-9``) passed both checks (slack 42 of 42
items) and recorded the new figures in runs/signoff.csv: setup 0 ns, hold
+0.053415 ns, 916 excepted endpoints. A run of the clocks check alone
(``chip-clocks-9``) passed all of its items.

.. list-table::
   :header-rows: 1

   * - figure
     - chip-signoff-8, chip-checks-13
     - chip-signoff-9, chip-checks-14
   * - func setup at slow (whole run)
     - -0.060 ns, 11 endpoints
     - 0.000 ns
   * - func hold at fast (whole run)
     - +0.001 ns
     - +0.053 ns
   * - clock pin slew at typical
     - 277.0 ps at ``lockup_1_in``
     - 108.7 ps
   * - flat func setup at slow
     - -0.108 ns, 16 endpoints
     - 0.000 ns
   * - flat func hold at fast
     - -0.036 ns, 8 endpoints
     - +0.029 ns
   * - ``core_clk`` skew, slow and fast
     - 1.337 and 0.627 ns
     - 0.597 and 0.385 ns
   * - DRC
     - clean
     - 1 marker, TM2.bR
   * - power
     - 189.1 mW
     - 188.3 mW

Open
----

- TM2.bR. The marker's two edges are ``clock_trunk_0_net`` on TopMetal2 at
  y = 3898 um, from x = 1433 to 2206 um (read from the routed DEF), and the
  lower edge of the core ring's TopMetal2 side, 2.68 um above it. The wire
  runs east from the trunk's first repeater towards the north-east corner,
  where the ``scan_out`` latches' leaf stands. The router keeps only the
  plain spacing, so any TopMetal2 wire beside the ring or a 5 um stripe over
  more than 50 um can break the rule; with the clock nets on the upper
  layers TopMetal2 carries more wire than before (global-route demand 2,668
  against 708 in ``chip-route-19``). The fix is a TopMetal2 routing keep-out
  beside the ring and the stripes, which needs a new route and a whole run.
  It stands in signoff/pending.
- The chip is therefore not signed off by this run: ``make signoff`` must run
  again from an empty build folder with the keep-out.
- Not run: ``signoff run --release`` on either level, and the hand-off of
  this layout. The integration manual still gives ``chip-route-11``'s
  figures.
