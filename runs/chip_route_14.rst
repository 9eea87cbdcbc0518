Clock tree at the lockup latches and far sinks, and make signoff at f77e223
===========================================================================

Causes read on chip-route-11
----------------------------

The lockup latches that set the skew of ``chip-checks-11`` were not far from
their leaves. ``lockup_2_in`` shared a three-load leaf with two flops of
``u_capture``, and on the sign-off's extraction at slow the flops and the
latch saw the rising edge at the same time (3.742 ns). The latch opens on the
falling edge, which came 0.78 ns later (4.524 ns), since the clock pad and the
tree's buffers fall slower than they rise; at fast the difference was 0.30 ns.
The trims had measured every group on the rising edge. The scan flop's
Liberty (``sg13g2_sdfrbpq_1``) gives the setup and hold arcs of ``SCD`` no
``when`` condition, so the timer keeps the half-cycle path from a latch to the
next chain head's scan input in ``func``, and the late latch took its margin.

The clock pin that missed its slew, ``u_capture/kick_wdata[14]``, hung
straight on an upper tree net, 816 um from its driver, with seven buffers on
the same net. It came that way out of the tree builder (``4_1_cts`` already
shows it), and 61 sinks of the chip were more than 200 um from their driver.
At typical the next worst clock pin was at 117.6 ps.

The partitions' clock pins were driven by delay cells of the balance. On the
sign-off's extraction the pin of ``u_ch2`` saw 0.557 ns of slew at slow, and
the partition's insertion from its pin came to 1.671 ns where its own timing
gives 1.485 ns with a strong driver. The balance added a figure of 1.63 ns
taken from run ``chip-checks-1``.

The sign-off reads the one extraction at three units of capacitance:
``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and ``0.88 PF`` at fast, from
the same rules file and via resistances as the flow. On the kick capture's
read path this is 0.027 ns of slack (flow -0.001 ns, sign-off -0.028 ns).

Changes
-------

Commit ``f77e223``:

- Each lockup latch among flops gets a leaf of its own, and the balance and
  the trims time a latch on its falling edge, counted from that edge of the
  clock that reaches it.
- Every register more than 200 um from its tree driver gets a leaf of its own
  beside it.
- Each partition clock pin gets a ``sg13g2_buf_16`` beside it, and the
  partition's mean insertion is measured on its routed timing when its views
  are written, with that driver (1.339 to 1.538 ns, mean 1.485 ns).
- The ``scan_out`` leaf leads the target by 0.15 ns, not 0.35 ns.
- A repeater that a new feed leaves without loads is taken out. Without this
  the first try of ``chip-route-13`` stopped in detailed routing::

    [ERROR DRT-0222] Pin wire5432/X is not visited by any guide

Run ``chip-route-12`` scaled the flow's layer capacitances per corner and
read its extraction with the sign-off's units, from a placement redone with
them (place: wns 0.000 ns). Its global-route repair ended at -0.207 ns, where
the nominal run ended at -0.123 ns, and the stage had not finished its repairs
after 45 minutes, so it was stopped and the scaling left out. Run
``chip-route-13`` is the tree changes at nominal capacitance. In it, and in
``chip-route-14``, the global route stage took 38 minutes, most of it in
``repair_antennas`` (296 jumpers, then 79 diodes).

make signoff from an empty build folder
---------------------------------------

A clean clone of ``f77e223`` with an empty build folder ran
``make signoff FLOW_THREADS=8 JOBS=8`` to its end in 183 minutes, with the
partition's whole run beside the top's layout. It exited 2, since the chip is
not signed off. The layout is ``chip-route-14`` (runs/chip_route_14.png),
identical to ``chip-route-13`` at every stage that was compared, the whole
runs are ``channel-signoff-4`` and ``chip-signoff-7``, and the own checks are
``chip-checks-12``.

- ``channel-signoff-4``: ``SIGNOFF PASS``, with the figures of
  ``channel-signoff-3``.
- Chip flow: balance on global routes 3.658 to 4.037 ns over 431 groups
  (``chip-route-11``: 3.500 to 4.227 ns); routed extraction before the trims
  3.396 to 3.830 ns; final stage wns -0.506 ns, hold +0.057 ns, 29,473 cells,
  511,345 um2.
- ``chip-signoff-7``: ``SIGNOFF FAIL`` on slack, clocks and record. DRC, LVS,
  electrical, antenna, IR drop (0.61%, 7.3 mV), power (190.0 mW), gatesim,
  equivalence, bench, coverage and mutants (96.7%, control 100%) pass::

    fail setup/func/slow_1p08V_125C: -0.83952 ns (at least 0), u_schedule/schedule_count[8]$_DFF_PN0_/Q to u_rx_lane0/lane_late$_DFF_PN0_/D; 1 of 7259 endpoints miss
    slew/func/typ_1p20V_25C: 128.7 ps (at most 150), u_rx_lane0/capture_high[5]$_DFF_N_/CLK; 0 of 3214 pins over
    pending/slew/*: nothing fails under the pending row tfb_chip:clocks:slew/*: remove the row
    excepted_endpoints: 938, recorded as 932

  The clock pin slew is met, and the clocks item failed only on its pending
  row, which is removed. The record's setup, hold and excepted endpoints were
  then written from this layout (``signoff run ... --only
  slack,exceptions,record --record``).
- ``chip-checks-12``: utilization (chip 24.2% routed), shift-capture, scan
  shift (4 chains of 2,617, 2,617, 2,617, 2,616; partition 1,817), reset-x
  and the lane table (ADC spread 0.427 ns, least margin 0.099 ns) pass, and
  every bad-input test failed its check, the new one of ``check-clock-flat``
  included (insertion 7.486 ns and skew 4.203 ns with six delay cells ahead
  of ``u_ch2``). Flat timing and ``core_clk`` skew fail:

    FAIL flat timing func slow_1p08V_125C: setup WNS -0.984 ns TNS -1.426 ns (8 endpoints)
    FAIL core_clk flat slow_1p08V_125C: skew above 0.7 ns; insertion 2.998 to 4.309 ns (mean 4.099), skew 1.311 ns
    FAIL core_clk flat fast_1p32V_m40C: skew above 0.7 ns; insertion 1.289 to 2.036 ns (mean 1.903), skew 0.747 ns

.. list-table::
   :header-rows: 1

   * - figure
     - chip-signoff-6, chip-checks-11
     - chip-signoff-7, chip-checks-12
   * - clock pin slew at typical
     - 159.5 ps
     - 128.7 ps
   * - func setup at slow (whole run)
     - met
     - -0.840 ns on one endpoint
   * - flat func setup at slow
     - -0.246 ns, 5 endpoints
     - -0.984 ns, 8 endpoints
   * - oscillator table read path, flat
     - -0.020 ns
     - -0.033 ns
   * - ``lockup_2_in`` to ``u_ch2``'s chain head
     - -0.246 ns
     - -0.391 ns
   * - ``core_clk`` skew, slow and fast
     - 1.295 and 0.644 ns
     - 1.311 and 0.747 ns
   * - spread without the five early latches, slow
     - 0.469 ns (without all ten latches)
     - 0.500 ns
   * - the partitions' input latches, slow
     - 4.357 to 4.577 ns, latest sinks
     - within the rest, but ``lockup_0_in`` at 3.232 ns

What is left
------------

- The four ``scan_out`` latches (2.998 ns) and ``lockup_0_in`` (3.232 ns) are
  fed from the trunk through delay cells. The trims put them on the target on
  the flow's nominal extraction (3.617 ns), but at the sign-off's 12% more
  capacitance the rest of the tree rose to a mean of 4.099 ns while the delay
  cells did not. The trims should measure at the sign-off's units.
- ``lockup_2_in`` opens with the rest of the tree now, but it stands 1.7 mm
  from ``u_ch2``'s scan input pin, so its half cycle carries eight repeaters
  and the partition's own input buffer (0.98 ns at 1.09 ns of slew). The
  latch should be placed beside the partition's pin.
- The path to ``u_rx_lane0/lane_late`` read -0.103 ns on the last global
  route and -0.506 ns on the flow's extraction after detailed routing
  (-0.840 ns at sign-off). Run ``chip-route-15`` added a second repair pass on
  the routed extraction of ``5_3_eco``; it stopped at its first resize::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

  The pass is taken out again (``6cd347e``), so the flow of the last commit
  is that of ``chip-route-14``.
- The memory read paths still miss in the flat check: the oscillator table
  to ``u_oscillator/host_rdata[31]`` reads -0.012 ns on the flow's
  extraction and -0.033 ns flat, among the eight endpoints; the other five
  are not listed in the report's paths. The routed repair's margin of
  0.05 ns already exceeds the 0.027 ns that the sign-off's units take from
  these paths, and the repair ended short of it, so its moves, not the
  margin, limit these paths (the SRAM's 6.8 ns clock-to-output and a wire of
  five repeaters to the read register).

Not run: gate-level simulation beyond the sign-off's own, the hand-off on
this layout, and the latency run on its netlists.
