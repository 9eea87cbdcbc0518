Chip clock balance on global routes
===================================

Runs ``chip-cts-3`` to ``chip-route-3`` take the placement of ``chip-place-14``
through the clock tree, the balance of the tree on global routes, global and
detailed routing and the final stage at commit ``2263b82``, on 8 threads, with
the partition's layout and views of ``ch-route-3``. Run ``chip-route-4`` repeats
the balance and every later stage from the same tree with the feed choice of
the next commit. Slack is the flow's own figure at ``slow_1p08V_125C`` for
setup and at both corners for hold, in ``func``.

Cause
-----

In ``chip-signoff-1`` the top's flops were clocked 3.95 to 6.11 ns after the
pad at slow, against 3.85 to 4.42 ns for the partitions, and the core_clk skew
over the chip was 2.25 ns against the 0.7 ns limit. The clock groups of that
routed chip, measured again on the flow's placement parasitics, spread only
from 3.4 to 4.2 ns, and the late branch (a fifth of the top's flops) read
0.18 ns late there against 0.6 ns on the extracted layout. The tree builder
balances on that estimate, so no setting of it could see the tail. The same
groups measured on global routes gave the tail at nearly its extracted
length.

Fix
---

A stage between the tree and global routing (flow/tfb_chip/balance_stage.tcl
with flow/tfb_chip/balance.tcl) routes the design globally, measures every
group of sinks (a leaf's registers, a DAC lane, an SRAM, a partition at its
clock pin plus its own insertion) and moves each towards one target. An early
group gets a delay cell ahead of its head, a late one a nearby feed of suitable
arrival, and an overshoot loses its last delay cell. The test clock input of
each ADC lane mux and of the host mux is then fed so that the median register
below it meets the target in ``shift``. Hold in ``shift`` is repaired once
more after the global-route stage, before detailed routing
(flow/tfb_chip/shift_hold_grt.tcl). At the top, repair now keeps slew to half
the Liberty limit and setup 0.3 ns clear, since a weak gate on a long net read
0.6 ns slower at sign-off than in the flow, and the global-route stage no
longer takes buffers out.

Two attempts inside the global-route session failed and were taken out: the
incremental router stopped with a segmentation fault once legalization moved a
delay cell made outside it, and after an incremental route of the edits the
repair stopped on an inconsistent parasitics state (EST-0104). The balance
therefore runs in a session of its own and routes afresh for each measure,
allowing congestion, which takes about 20 s.

.. list-table::
   :header-rows: 1

   * - balance round
     - groups from (ns)
     - to (ns)
     - sinks by arrival (ns: count)
   * - before
     - 3.030
     - 4.016
     - 3.2: 543, 3.3: 704, 3.4: 207, 3.5: 160, 3.6: 169, 3.7: 144, 4.0: 9
   * - after four rounds
     - 3.570
     - 4.014
     - 3.5: 192, 3.6: 1242, 3.7: 366, 3.8: 101, 3.9: 73, 4.0: 9

These are global-route estimates of ``chip-route-3``; 258 delay cells were
added and one group was fed anew.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
   * - clock tree, repair in func and hold in shift
     - ``chip-cts-3``
     - 0.189
     - 0.000
     - 0.102
     - 24,738
   * - global route and repair
     - ``chip-grt-3``
     - -0.731
     - -14.680
     - 0.006
     - 27,035
   * - detailed route and final
     - ``chip-route-3``
     - 0.165
     - 0.000
     - -0.557
     - 27,854
   * - global route and repair
     - ``chip-grt-4``
     - -0.610
     - -12.664
     - -0.267
     - 27,064
   * - detailed route and final
     - ``chip-route-4``
     - 0.176
     - 0.000
     - -0.103
     - 27,700

The global-route stage's worst setup paths run from the core reset
synchronizer through its buffer tree to reset pins (-0.731 ns); they close
after extraction. Global routing ended with no overflow in each run; the
stage reports count 343 and 330 entries in the congestion report, which
lists edges from the router's early passes, so that figure is not an overflow.
Detailed routing ended with no violation in both runs.

Clock groups on the flow's own extraction, at slow:

.. list-table::
   :header-rows: 1

   * - run
     - groups from (ns)
     - to (ns)
     - latest group
   * - ``chip-route-2`` (before)
     - 3.8
     - 5.15
     - the lockup latch and core reset synchronizer leaf; the late branch
       within 4.5 to 5.1 ns
   * - ``chip-route-3``
     - 3.9
     - 5.21
     - the same leaf; every other group within 3.9 to 4.58 ns
   * - ``chip-route-4``
     - 3.88
     - 4.84
     - the same leaf, now fed from the trunk's repeaters; every other group
       within 3.88 to 4.54 ns

``chip-route-4`` feeds late groups with no nearby net of the right arrival
from an earlier one, the trunk's repeaters included, through delay cells, and
counts 0.3 ps of wire delay per um in place of 1 ps when choosing a feed. Its
layout was not run through sign-off in this session.

.. image:: chip_route_3.png

Partial sign-off of ``chip-route-4``
------------------------------------

Run ``chip-partial-4`` is ``signoff run signoff/tfb_chip.toml --only
slack,clocks,electrical -j 4`` on ``chip-route-4`` (no stream, fill, DRC or
LVS), with the pending rows of ``chip-signoff-1``. Against
``chip-signoff-2``:

.. list-table::
   :header-rows: 1

   * - item
     - ``chip-signoff-2``
     - ``chip-partial-4``
   * - setup, func, slow
     - -0.255 ns
     - met
   * - hold, func
     - -0.445 ns at fast, 74 endpoints
     - -0.065 ns at fast, 3 endpoints
   * - scan_out setup, shift, slow
     - -0.861 ns
     - -0.806 ns
   * - removal, shift
     - -0.151 ns at fast
     - -0.671 ns at fast, rst_n to the host reset synchronizer
   * - hold, shift
     - -0.445 ns at fast
     - -0.243 ns at fast
   * - clock pin slew, typical
     - 440.5 ps
     - 478.5 ps

The host link's test clock in ``chip-route-4`` comes from the trunk's repeater
in the channel, through delay cells, and lands late in ``shift``, which the
removal figure shows; the feed estimate of 0.3 ps per um does not hold for a
wire of that length. This run is not a whole run and is not recorded in
runs/signoff.csv.

Test clock trim
---------------

The feed of each test clock input is now followed by three rounds that
measure the arrival at the mux's test input and add or remove delay cells
ahead of its buffer. Run ``chip-balance-5`` is the balance stage alone on the
tree of ``chip-route-4``: the test inputs of ADC lanes 0, 1 and 3 came out
0.270, 0.186 and 0.140 ns early on the first measure and within 0.08 ns of
their targets after the trim. The host link's input read 0.020 ns early before
any trim, although ``chip-partial-4`` found the same feed late in ``shift``
after extraction, so the estimate of that long feed wire, not the trim, is
what the host link's removal miss comes from. No later stage was run on this
balance.
