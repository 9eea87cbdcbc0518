make signoff at 6379abb with the TopMetal2 keep-outs
=====================================================

A clean clone of ``6379abb`` with an empty build folder ran ``make signoff
FLOW_THREADS=9 JOBS=5`` from 02:31 to 06:00 UTC (209 minutes). The commits after
it up to the release change scripts of the hand-off and own checks, run
records and documents, and no file that the layout or the sign-off reads.
The layout is ``chip-route-22`` (runs/chip_route_22.png), the whole runs are
``channel-signoff-7`` and ``chip-signoff-10``, and the own checks are
``chip-checks-15``.

The only change to the layout flow since ``chip-route-20`` is the TopMetal2
keep-out beside the wide lines while the detailed router runs (commit
``aa510c3``, runs/chip_route_21.rst). Every stage up to the global route
repeated ``chip-route-20`` to the last figure.

Chip stages of ``chip-route-22``:

- Place: wns +0.011 ns, hold -0.591 ns, 22,316 cells, 369,887 um2.
- Balance on global routes: groups from 3.068 to 3.595 ns, 21 delay cells
  and 13 groups fed anew.
- Global route: wns -0.036 ns, tns -0.040 ns, hold +0.057 ns, overflow 168.
- Detailed route: 172 keep-outs, 0 violations.
- First trim pass: target 3.577 ns, groups 3.011 to 3.845 ns, 19 groups
  padded, none fed anew. Second pass on the new route: target 3.636 ns,
  groups 3.364 to 3.885 ns, 4 groups padded (``chip-route-20``: 3.594 and
  3.653 ns). ``dac_clock_local_0`` and ``lockup_1_617`` stayed late for want
  of an earlier net, as before.
- Final, at the sign-off's units: wns 0.000 ns, tns 0, hold +0.034 ns,
  overflow 168, 29,112 cells, 504,753 um2.
- The TopMetal2 probe of runs/chip_route_21.rst found no segment within
  5.0 um of a wide line in the final DEF (117 TopMetal2 segments).

Sign-off
--------

- ``channel-signoff-7``: ``SIGNOFF PASS`` (29 passed; the lock is not
  applicable in a clone without the locked limits beside it), setup
  +0.244 ns, hold +0.047 ns, 23.7 mW, the figures of ``channel-signoff-6``.
- ``chip-signoff-10``: ``SIGNOFF PASS`` (30 passed; lock not applicable for
  the same reason). DRC found no marker, LVS passed on the filled and sealed
  stream, and the record check passed all 21 figures::

    PASS  slack        42 of 42 items passed, 1162 s
    PASS  clocks       25 of 25 items passed, 1262 s
    PASS  lvs          24 of 24 items passed, 2517 s
    PASS  drc          3 of 3 items passed, 3863 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tfb_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

  Setup at slow is 0.000 ns in ``func`` and +1.068 ns in ``shift``, hold
  +0.051 ns at fast, the largest clock pin slew 111.3 ps at typical, and
  ``core_clk`` port skew 0.337 ns in ``func`` against 0.5 ns. IR drop is
  0.61% (7.27 mV) and power 188.3 mW.
- ``chip-checks-15``: every own check passes, and every bad-input test
  fails as it must::

    PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.092; func fast_1p32V_m40C setup 0.581, hold 0.029; shift slow_1p08V_125C setup 1.049, hold 0.092; shift fast_1p32V_m40C setup 6.078, hold 0.029 (ns)
    PASS core_clk flat slow_1p08V_125C: insertion 3.339 to 3.939 ns (mean 3.630), skew 0.600 ns over 9259 sinks, earliest u_ch3/estimator_wdata[17]$_DFF_P_/CLK, latest u_tx_lane0/dac_clk$_DFFE_PN0P_/CLK
    PASS core_clk flat fast_1p32V_m40C: insertion 1.402 to 1.789 ns (mean 1.597), skew 0.387 ns over 9259 sinks, earliest lockup_2_out/GATE_N, latest u_capture/kick_wdata[14]$_SDFFCE_PN0P_/CLK
    PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns
    PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2617 2617 2617 2616
    PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, 0 pin changes and 0 partition port samples, slot_valid high from cycle 6133, 4 of 4 lanes ready at the end, run time 4 s

  Utilization (chip 23.8%, partition 52.9% at the floorplan and 65.2%
  routed), shift-capture and the finish checks pass as well.

Release runs
------------

On the same build, from a checkout at ``8094135`` (no file that the layout
or the sign-off reads differs from ``6379abb``) with the locked limits
beside it, ``signoff run --release`` gave:

- ``channel-release-1``: ``SIGNOFF PASS tfb_channel: 30 passed; not
  applicable: frozen, rebuilt, levels, faults`` (lock compared and passed),
  03:41 to 04:06 UTC.
- ``chip-release-1``: ``SIGNOFF PASS tfb_chip: 31 passed; not applicable:
  frozen, rebuilt, faults`` (lock passed), 04:41 to 05:36 UTC, with the
  figures of ``chip-signoff-10``.

Then ``signoff run --only size,placement,routing,power,slack,exceptions,bench
--record`` (``chip-record-10``) and ``--only constrained --record``
(``chip-record-11``) renewed runs/signoff.csv from this build: cell area
504,753 um2, hold +0.051229 ns, power 188.285 mW, 17,314 timed endpoints,
3,483,150 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - chip-signoff-9, chip-checks-14
     - chip-signoff-10, chip-checks-15
   * - verdict
     - ``SIGNOFF FAIL``
     - ``SIGNOFF PASS``
   * - DRC
     - 1 marker, TM2.bR
     - clean
   * - func setup at slow, hold at fast (whole run)
     - 0.000, +0.053 ns
     - 0.000, +0.051 ns
   * - clock pin slew at typical
     - 108.7 ps
     - 111.3 ps
   * - flat func hold at fast
     - +0.029 ns
     - +0.029 ns
   * - ``core_clk`` skew, slow and fast
     - 0.597 and 0.385 ns
     - 0.600 and 0.387 ns
   * - lane table: ADC spread, least margin
     - 0.303, 0.096 ns
     - 0.308, 0.096 ns
   * - power
     - 188.3 mW
     - 188.3 mW

Not checked, and weaknesses
---------------------------

- TM2.bR is held by the keep-outs only for TopMetal2 lines wider than
  5.0 um that are special wires of the power grid. A wide signal wire, or a
  wide line inside a macro's layout, would not get one; the chip has none.
- The keep-outs do not reach the global router, so a global route may
  still lay a guide beside the ring that the detailed router must leave.
- The lock is not compared in ``make signoff``, whose clone has no locked
  limits beside it; the release runs compared it.
