Late flags, input latches and the sign-off's capacitance in the flow; make signoff at b1e72d1
==========================================================================================

Causes read on chip-route-14
----------------------------

The one setup miss of ``chip-signoff-7`` (-0.840 ns, ``u_schedule/schedule_count[8]``
to ``u_rx_lane0/lane_late``) was a placement. Almost all of ``u_rx_lane0``
stood in the west lane column around (400, 3300) um, but its late flag and
the gates that reduce the schedule's count stood in the band at (1100,
2230) um, 1.7 mm away. The flag is set from the lane's state and from the
count; the path went from the count out to the lane column, through the
gates of the lane's state, and back to the flag: 3.4 mm of wire, 26 cells.
Placed for wire length alone, the flags of all four lanes stood 588 to
1650 um from the gate that computes them (run ``chip-route-16``, below).

``lockup_2_in`` opened on time in ``chip-checks-12`` but stood beside the
last top flop of its chain, 1.7 mm from ``u_ch2``'s ``scan_in`` pin, so the
half cycle from the latch to the partition's chain head carried the long
wire (-0.391 ns flat).

The four ``scan_out`` latches' leaf and ``lockup_0_in``'s leaf hung on the
trunk above the core tree, through delay cells, where the balance had moved
them. The trims measure the groups below the core tree's root only, so these
five were never trimmed on the routed chip; read in a session of its own,
``lockup_0_out`` opened at 2.963 ns on the flow's extraction and 2.999 ns at
the sign-off's units, where the flops around it were at 4.0 ns.

Read with the sign-off's units (``*C_UNIT 1.12 PF`` at slow), the flow's own
extraction of ``chip-route-14`` gave the lane-flag path -0.98 ns, against
-0.51 ns at nominal units.

Changes
-------

Commit ``b1e72d1``:

- After global placement each lane's late flag moves beside the gate that
  drives its D pin (flow/place.tcl).
- ``lockup_N_in`` stands 5 um outside partition N, level with its
  ``scan_in`` pin (flow/scan_stitch.tcl).
- The balance and the trims also measure the groups fed from the trunk
  above the core tree (``early_fed`` in flow/tfb_chip/balance.tcl).
- The top's trims, its repair on the routed chip and its final report read
  the extraction with the sign-off's capacitance units (``read_corner_spef``
  in flow/common.tcl); the estimates ahead of routing stay nominal.

Run chip-route-16
-----------------

The chip flow of ``b1e72d1`` from the floorplan and partition views of
``chip-route-14`` (8 threads, 93 minutes from placement to the final
stage). Its every stage figure and its final path list equal those of
``chip-route-17`` below, which the flow rebuilt from an empty folder with 7
threads.

- Place: wns +0.011 ns, hold -0.591 ns, 22,316 cells, 369,887 um2. The late
  flags moved 1650, 961, 588 and 845 um.
- The balance on global routes swung: 3.128 to 4.804 ns after its fourth
  round, 131 delay cells and 129 groups fed anew (``chip-route-14``: 3.658 to
  4.037 ns, 10 fed anew). The balance script of ``f77e223`` run on the same
  clock-tree database with 3 threads gave the same rounds, apart from the
  early-fed groups that it does not measure, and the same 129 groups fed
  anew, so the swing follows the new placement, not the measure of the
  early-fed groups.
- Global route: wns -0.211 ns, tns -3.016 ns, hold -0.196 ns, overflow 153
  (``chip-route-14``: -0.116 ns, overflow 146).
- Final, at the sign-off's units: wns -0.108 ns, tns -0.846 ns, hold
  -0.036 ns, 29,398 cells, 508,977 um2. The lane-flag path no longer appears;
  the 16 missing endpoints are SRAM read paths, 14 of them from the
  excitation table::

    -0.108   8   u_oscillator/u_table/u_macro/A_DOUT[28]   u_oscillator/exc_cos[12]$_DFFE_PN0P_/D
    -0.096   8   u_oscillator/u_table/u_macro/A_DOUT[28]   u_oscillator/host_rdata[28]$_DFFE_PN0P_/D
    -0.007   7   u_capture/u_kick_capture/u_macro/A_DOUT[58]   u_capture/kick_read[58]$_DFFE_PN0P_/D

make signoff from an empty build folder
---------------------------------------

A clean clone of ``b1e72d1`` with an empty build folder ran
``make signoff FLOW_THREADS=7 JOBS=7`` to its end in 197 minutes, beside the
experiments below on the other 8 cores. It exited with an error, since the
chip is not signed off. The layout is ``chip-route-17``
(runs/chip_route_17.png), the whole runs are ``channel-signoff-5`` and
``chip-signoff-8``, and the own checks are ``chip-checks-13``.

- ``channel-signoff-5``: ``SIGNOFF PASS`` (29 passed), setup +0.244 ns, hold
  +0.047 ns, 23.7 mW.
- ``chip-route-17``: equal to ``chip-route-16`` at every stage (place, clock
  tree, global route and final figures, final path list).
- ``chip-signoff-8``: ``SIGNOFF FAIL`` on clocks and record, with slack open
  under its pending row. DRC, LVS, antenna, electrical, IR drop, power
  (189.07 mW), gatesim, equivalence, rtl, bench, coverage and mutants pass::

    fail setup/func/slow_1p08V_125C: -0.059969 ns (at least 0), u_oscillator/u_table/u_macro/A_DOUT[28] to u_oscillator/exc_cos[12]$_DFFE_PN0P_/D; 11 of 7256 endpoints miss, by 0.2998 ns in all
    hold/func/fast_1p32V_m40C: 0.001231 ns, u_capture/kick_wdata[53]$_SDFFCE_PN0P_/Q to u_capture/u_kick_capture/u_macro/A_DIN[53]
    fail slew/func/typ_1p20V_25C: 277.01 ps (at most 150), lockup_1_in/GATE_N; 1 of 3214 pins over
    fail setup_slack_ns: -0.059969, recorded as -0.83952 (within 0.17)
    fail excepted_endpoints: 912, recorded as 938 (within 0.02)
    port_skew/func/slow_1p08V_125C/core_clk: 0.47499 ns (at most 0.5)

- ``chip-checks-13``: utilization (24.0% routed), shift-capture, scan shift
  (4 chains of 2,617, 2,617, 2,617, 2,616; partition 1,817), reset-x, the
  lane table (ADC spread 0.231 ns, least margin 0.115 ns), ``core_clk`` at
  fast and every bad-input test pass. The lane-flag path and the path from
  ``lockup_2_in`` no longer miss. Flat timing and ``core_clk`` skew at slow
  fail::

    FAIL flat timing func slow_1p08V_125C: setup WNS -0.108 ns TNS -0.846 ns (16 endpoints)
    FAIL flat timing func fast_1p32V_m40C: hold WNS -0.036 ns TNS -0.163 ns (8 endpoints); worst hold at u_capture/u_kick_capture/u_macro/A_DIN[53]
    FAIL core_clk flat slow_1p08V_125C: skew above 0.7 ns; insertion 3.322 to 4.659 ns (mean 3.634), skew 1.337 ns, earliest u_rx_lane0/words_since_marker[3]$_DFFE_PN0P_/CLK, latest lockup_0_in/GATE_N
    PASS core_clk flat fast_1p32V_m40C: insertion 1.439 to 2.065 ns (mean 1.601), skew 0.627 ns

.. list-table::
   :header-rows: 1

   * - figure
     - chip-signoff-7, chip-checks-12
     - chip-signoff-8, chip-checks-13
   * - func setup at slow (whole run)
     - -0.840 ns, 1 endpoint (lane flag)
     - -0.060 ns, 11 endpoints (SRAM reads)
   * - func hold at fast (whole run)
     - +0.058 ns
     - +0.001 ns
   * - clock pin slew at typical
     - 128.7 ps
     - 277.0 ps at ``lockup_1_in``
   * - flat func setup at slow
     - -0.984 ns, 8 endpoints
     - -0.108 ns, 16 endpoints
   * - flat func hold at fast
     - met
     - -0.036 ns, 8 endpoints (kick capture SRAM inputs)
   * - ``core_clk`` skew, slow and fast
     - 1.311 and 0.747 ns
     - 1.337 and 0.627 ns
   * - power
     - 190.0 mW
     - 189.1 mW

Causes read on chip-route-16
----------------------------

- SRAM reads. The excitation table's read takes 6.76 ns of the 8.50 ns cycle
  at slow (2.34 ns at fast). Its clock came at 3.812 ns and the capturing
  register's at 3.243 ns, and the word crossed about 1 mm through six
  buffers. Every input of the three SRAMs had 4.66 ns or more of setup slack
  on the same extraction, the table's write enable 5.43 ns.
- One trim pass. The trims measure before they edit and are not timed after
  it. After the one pass the top's sinks still lay from 3.322 to 4.318 ns
  against the trim target of 3.729 ns, and ``lockup_0_in`` at 4.659 ns.
- ``lockup_0_in``. Beside ``u_ch0``'s ``scan_in`` pin its leaf found no tree
  net early enough within 800 um (+0.93 ns from its goal), since a latch
  opens on the falling edge, 0.7 ns after the rising one at slow.
- ``lockup_1_in``. The balance on global routes had hung seven other heads
  (four register leaves, two delay cells and a far-sink leaf) on the latch's
  own ``sg13g2_buf_4`` leaf, which then drove 142 fF. The register leaves
  of that corner (``clkbuf_leaf_197`` to ``210``) measured up to 1.18 ns late
  in the first trims and up to 0.43 ns early in the second.

Changes
-------

Commit ``3d22ba9``:

- The trims run twice, each pass on the route of the one before
  (flow/flow.mk: ``5_3_retrim_func``, ``5_3_retrim``, ``5_3_retrim_route``).
- The top's SRAMs are trimmed to 0.3 ns ahead of the target
  (``sram_lead``).
- A latch's leaf may take a feed from as far off as the trunk
  (``feeds_latch``), as the ``scan_out`` latches' leaf already did.
- A one-sink leaf (``sink_leaf_*``) is never the feed of another group.

Run chip-route-18
-----------------

The trims and repair of ``3d22ba9`` without the last change, from the routed
database of ``chip-route-16`` (8 threads). Its first trim pass ran before the
latch feeds were changed (``lockup_0_in`` stayed 0.93 ns late there) and its
second pass after it (``lockup_0_in`` fed from ``clock_trunk_0``, 864 um
away, through three delay cells). A first attempt of the second pass's route
was stopped for that change.

- Second trim pass: target 3.678 ns, groups 3.209 to 4.479 ns before it.
- Final, at the sign-off's units: wns 0.000 ns, tns 0, hold +0.021 ns,
  overflow 0, 29,504 cells, 510,055 um2. The table read paths: +0.011 ns at
  worst.
- ``signoff run signoff/tfb_chip.toml --only
  slack,clocks,electrical,parasitics`` on it: every slack item met (func setup
  0.000 ns at slow, hold +0.052 ns); the item failed only on the pending row
  that then covered nothing. Electrical passed. Clocks failed on
  ``lockup_1_in`` alone (156.25 ps at typical, its leaf still carrying the
  seven heads of the balance).
- The ``core_clk`` arrivals at slow, read in a session of its own on the flow's
  extraction at the sign-off's units (top registers, SRAMs and latches, and
  each partition pin plus its view's insertion of 1.339 to 1.538 ns): 3.188
  (``lockup_0_in``, now early) to 4.149 ns; the SRAMs at 3.393 to 3.522 ns.
  This reading is not the project's flat check, which needs the whole run's
  netlists and parasitics.

Run chip-route-19
-----------------

The chip flow of ``3d22ba9`` from the placed chip of ``chip-route-16`` (its
placement stage is unchanged by that commit), with its partition views, on 8
threads (runs/chip_route_19.png).

- Clock tree: the figures of ``chip-route-16`` (wns -0.111 ns, hold +0.101 ns).
- Balance on global routes: 3.065 to 4.472 ns after the fourth round, 47 delay
  cells and 258 groups fed anew, 40 cells left without loads taken out.
- Global route: wns -0.028 ns, tns -0.028 ns, hold +0.036 ns, overflow 99.
- Trims: the first pass measured 3.100 to 4.582 ns (target 3.945 ns) and
  padded 88 groups; the second measured 3.758 to 5.278 ns (target 4.551 ns),
  so the first pass's delay cells gave more than their table values, and the
  second pass moved groups from -0.793 to +0.727 ns off their goal.
- Repair in ``shift`` left hold at -0.085 ns on its global-route estimate;
  the ``func`` repair and route that follow it ended with the final figures.
- Final, at the sign-off's units: wns 0.000 ns, tns 0, hold -0.002 ns,
  overflow 99, 30,039 cells, 516,434 um2.
- ``signoff run signoff/tfb_chip.toml --only
  slack,clocks,electrical,parasitics`` on it: clocks (clock pin slew and port
  skew included), electrical and parasitics pass; every slack item met (func
  setup 0.000 ns at slow, hold +0.017 ns), the item failing only on its
  pending row, which then covered nothing. The other checks were not run on
  this layout.
- ``core_clk`` arrivals at slow, read as for ``chip-route-18`` (not the
  project's flat check): 4.009 ns (the sample capture SRAM, with its lead) to
  5.087 ns (register map leaves); without the SRAMs, 4.145 ns (``u_ch2``'s
  earliest register) to 5.087 ns. The flat skew limit of 0.7 ns is therefore
  still missed by this flow.

What is left
------------

- ``core_clk`` skew. The balance on global routes and the trims rest on a
  table of delay-cell values, and on this placement the cells gave more than
  the table, so each pass overshoots; two passes did not converge. The next
  step is to measure each inserted cell's effect and correct the table per
  stage, or to balance by moving feeds alone, before another whole run.
- A whole run of the flow of ``3d22ba9`` from an empty folder, with the own
  checks, has not been made.
- The flat hold misses at the kick capture SRAM's inputs (-0.036 ns at fast
  in ``chip-checks-13``) were not read on ``chip-route-19``.
