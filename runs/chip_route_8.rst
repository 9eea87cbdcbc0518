Make signoff end to end, and the reset, slew and wire fixes
===========================================================

``make signoff`` from an empty build folder
-------------------------------------------

A clean clone of commit ``57000bd`` with an empty build folder ran
``make signoff FLOW_THREADS=8 JOBS=8`` to its end in 157 minutes. It exited
with status 2, since the chip is not signed off; every part of the target ran.
Its chip layout is run ``chip-route-8``, the chip's whole sign-off run
``chip-signoff-5``, the partition's ``channel-signoff-3`` and the project's
own checks ``chip-checks-8`` (runs/chip_route_8.png).

- Partition: built to its final stage, stream and views in 12 minutes;
  ``channel-signoff-3`` gave ``SIGNOFF PASS`` with the figures of
  ``channel-signoff-2`` to the last digit (func setup +0.244 ns at slow, hold
  +0.047 ns at fast, 28,744 cells, 23.7 mW, IR drop 0.14%).
- Chip flow (flow's extraction): global route setup -0.001 ns, hold
  -0.081 ns, overflow 229; routed trims, repair and new route, then the final
  stage: setup 0.000 ns, hold -0.135 ns, 27,429 cells, 462,251 um2. The
  whole chip flow took 55 minutes on 8 threads.
- ``chip-signoff-5``: ``SIGNOFF FAIL``. DRC, LVS, gatesim, equivalence,
  antenna, IR drop (0.60%, 7.3 mV), power (188.4 mW), placement, routing,
  grid, macros, crossings, constraints, bench, coverage and mutants pass.
  Failed:

  - slack: hold -0.0998 ns in ``func`` at fast, from
    ``u_core_reset_sync/stage1`` to the scan input of
    ``u_capture/kick_wdata[46]``; in ``shift`` -0.053 ns at slow (response
    FIFO read data) and -0.0998 ns at fast on 4 endpoints. Setup is met in
    both modes (``func`` 0.000 ns at slow, ``shift`` +0.769 ns).
  - clocks: clock pin slew 165.6 ps against 150 ps at typical on
    ``u_capture/kick_wdata[14]``.
  - electrical (open): slew 5.122 ns against 2.507 ns on the ``scan_in[2]``
    pad's net at ADC lane 2's chain head, 18 pins over at slow;
    1,064 fF against 511.9 fF on the ``scan_in[2]`` pad's core pin in
    ``shift``.
  - record: cell area, excepted endpoints, setup and hold moved beyond the
    recorded figures' tolerance (the recorded ones are of ``chip-signoff-2``).

- ``chip-checks-8``:

  - pass: utilization (partition 52.9% at the floorplan and 65.2% routed,
    chip 21.8% routed); ``check-shift-capture``; scan shift of both levels
    (1 chain of 1,817; 4 chains of 2,617, 2,617, 2,617 and 2,616); reset-x
    (no control output unknown in 12,288 core cycles); lane table (ADC
    spread 0.220 ns at most, least margin 0.116 ns, the DAC setup margin of
    lane 2 at slow). The bad-input tests of these checks, and that of flat
    timing, failed their checks as they should.
  - fail: flat timing, ``func`` setup -0.315 ns at slow from ``lockup_2_in``
    to the first flop of ``u_ch2``'s chain (a half-cycle path, with the latch
    the chip's latest sink at 5.253 ns and the partition's input buffer
    giving 1.1 ns of slew); hold -0.128 ns at fast at the scan input of
    ``u_capture/kick_wdata[46]``, in both modes, and in ``shift`` at slow
    -0.124 ns on 8 endpoints.
  - fail: ``core_clk`` flat, insertion 3.233 to 5.253 ns at slow (within
    6.0 ns) and 1.372 to 2.502 ns at fast; skew 2.020 ns at slow and
    1.129 ns at fast. The earliest sinks are the core reset synchronizer's
    two flops, the latest ``lockup_2_in``; the partitions spread from
    4.320 (``u_ch1``) to 4.922 ns (``u_ch0``) at slow.
  - fail: the bad-input test of ``check-clock-flat``. With a hundred times
    the capacitance on ``u_ch2``'s clock net the check failed as it should,
    and ``u_ch2``'s flops moved 0.40 ns later, but the test also asks that
    they come 0.5 ns after every other partition's latest flop, and in this
    layout the partitions themselves spread by 0.6 ns. The test's bad input
    is too weak for a layout whose partitions are not balanced; this is a
    weakness of the test, and it stays as written.

The core reset synchronizer sits beside the ``rst_n`` pad under the north
pads. The routed trim fed its leaf, 1.2 ns late, from the trunk's first
repeater through 2.6 ns of delay cells; it came out 0.5 ns early at slow and
1.0 ns early at fast, since delay cells scale between the corners unlike
buffers and wire, and the hold misses from its flops follow.

Slew repair of the test nets and the host mux's load (``chip-route-9``)
-----------------------------------------------------------------------

Run ``chip-route-9`` takes the placement of ``chip-route-8`` through the tree
and routing stages on 6 threads, with two changes:

- The north host_clk sinks' leaves hang on a repeater (``host_north_feed``,
  a buf_16) beside the host clock mux, which drove their wire of about 1 mm
  itself (607.5 fF against 600 fF in ``chip-partial-7``). The host tree came
  out at 2.14 to 2.76 ns on the flow's extraction, where ``chip-route-8``'s
  came out at 3.39 to 3.74 ns; the north leaves were the late ones, by
  0.53 to 0.58 ns, and the trim took their delay cells out.
- The shift repair at global route repairs slew and capacitance with the
  case analysis on ``test_mode`` and ``scan_en`` lifted: the repair passes
  over nets that case analysis holds, and ``func`` holds the scan inputs and
  both test controls. It inserted 97 buffers on 95 nets.

Flow's extraction: setup +0.059 ns, hold +0.086 ns, 27,310 cells,
461,188 um2. Partial run ``chip-partial-9`` (slack, clocks, electrical, on 4
threads): every clock item passes; setup misses by 0.053 ns on one endpoint in
``func`` at slow (``rst_n`` to lane 1's ADC reset synchronizer); hold is met
(+0.071 ns). The scan input and ``test_mode`` nets no longer appear among the
electrical misses, and fanout passes. Electrical is left with slew up to
3.289 ns against 2.507 ns at slow on 17 pins, all of them antenna diodes at
partition inputs; the nets of the two worst that were read (oscillator
outputs ``exc_sin[4]`` and ``exc_sin[12]``) run 1.5 to 2 mm from one buf_8 to
two partitions each, and the flow's estimate had shown no miss on them. A
hold buffer that the routed repair placed before the new route drives
353.6 fF against 300 fF.

Reset synchronizer, wire limit and a route after the trims (``chip-route-10``)
------------------------------------------------------------------------------

Run ``chip-route-10`` starts again from ``chip-route-8``'s placement, on 6
threads, with these changes besides those of ``chip-route-9``:

- The core reset synchronizer's cells move beside the tree's root before the
  tree is built, so that the builder clusters them with their neighbours.
- The global-route stage splits wires at 1 mm and takes a capacitance margin
  of 50% at the top.
- The clock trims are routed before the repair on the routed design, whose
  extraction had shown the trimmed clock nets without wire, and the last
  route's global routes get a repair of slew, capacitance, fanout and
  wire length before detailed routing.

The core tree came out at 3.17 to 3.81 ns on the flow's extraction before
the trims (``chip-route-8``: 3.49 to 4.94 ns), the host tree at 1.82 to
2.09 ns, and neither the synchronizer nor a partition needed a new feed.
But the final stage showed setup at -1.124 ns (TNS -42.7 ns): the buffers
that placement had put on the core reset's spread stayed at the old place,
and the reset ran from the middle of the chip to the north edge and back
through 13 repeaters to its flops. The run was not signed off.

The reset's spread taken out (``chip-route-11``)
-------------------------------------------------

Run ``chip-route-11`` reruns ``chip-route-10`` from its tree stage on 8
threads, with the scripts of commit ``6a439b4`` (its global-route script
differed from the commit's only in a comment), after one more change: the
tree stage takes out the 214 buffers that placement had put on the core
reset's spread, and the global-route stage's repair spreads it anew from the
synchronizer's new place. The final route's global routes also get a setup
repair after their design repair.

- Global route: setup -0.083 ns, hold +0.027 ns, overflow 182,
  27,647 cells (``chip-route-8``: -0.001 ns, -0.081 ns, 229).
- Routed, flow's extraction before the trims: core tree 3.249 to 3.731 ns
  against a median of 3.534 ns (``chip-route-8``: 3.492 to 4.935 ns); the
  trim padded five groups and gave the ``scan_out`` latches' leaf a new
  feed; ``u_ch0`` and ``u_ch1`` stayed 0.17 to 0.18 ns late, under the
  threshold for a new feed. Host tree 1.828 to 2.054 ns, with no trim.
- Final stage, flow's extraction: setup -0.001 ns (TNS -0.002 ns, on the
  oscillator table's and the kick capture memory's read data), hold
  +0.076 ns, 29,218 cells, 506,448 um2 (runs/chip_route_11.png).

Whole run ``chip-signoff-6`` and own checks ``chip-checks-11``
--------------------------------------------------------------

``chip-signoff-6`` is the whole sign-off of ``chip-route-11`` (filled and
sealed stream, 8 jobs, figures recorded in runs/signoff.csv), with the
partition's results of ``channel-signoff-3``. It ended ``SIGNOFF FAIL`` on clocks, and on electrical only because its pending row covered nothing (the row is removed).

- slack: every setup, hold, recovery and removal item is met in both modes
  at every corner.
- electrical: every slew, capacitance and fanout item passes; the pending
  row for electrical now covered nothing and is removed.
- clocks: clock pin slew 159.53 ps against 150 ps at typical on
  ``u_capture/kick_wdata[14]``, in both modes; every other clock item passes.
- pass: DRC (3,774 s) and LVS on the filled and sealed stream, gatesim, equivalence, antenna, IR drop (0.61%, 7.3 mV), power (189.3 mW), placement, routing, grid, macros, crossings, constraints, bench, coverage (97.9% of lines, 96.0% of branches) and mutants (96.7%, control 95.0%).

``chip-checks-11`` (``make own-checks`` on these results):

- pass: utilization (chip 23.9% routed; partition 52.9% at the floorplan
  and 65.2% routed); ``check-shift-capture``; scan shift of both levels
  (1 chain of 1,817; 4 chains of 2,617, 2,617, 2,617 and 2,616); reset-x;
  lane table (ADC spread 0.420 ns at most, least margin 0.118 ns); flat
  timing in ``func`` at fast and in ``shift`` at both corners (hold
  +0.020 ns at fast, +0.065 ns at slow); ``core_clk`` at fast (insertion
  1.368 to 2.013 ns, skew 0.644 ns). Every bad-input test failed its check as
  it should, that of ``check-clock-flat`` included.
- fail: flat ``func`` setup at slow, -0.246 ns on 5 endpoints: the scan
  input of ``u_ch2``'s chain head from ``lockup_2_in``, a half-cycle path,
  and the read data of the kick capture memory (-0.028 ns) and of the
  oscillator table (-0.020 ns), which the flow's extraction showed at
  -0.001 ns.
- fail: ``core_clk`` skew at slow, 1.295 ns (insertion 3.282 to 4.577 ns).
  The four ``scan_out`` lockup latches come first at 3.282 ns, their leaf fed
  from the trunk's first repeater 862 um away through delay cells, and the
  partitions' input lockup latches and two more come last at 4.357 to
  4.577 ns. Every other sink lies within 3.529 to 3.998 ns: the top's flops
  and SRAMs, and the partitions at 3.618 to 3.919 ns.

Open
----

- The lockup latches' clock: the partitions' input latches are clocked 0.6
  to 0.8 ns after the chip's mean, which sets both the flat setup miss and
  the skew at slow; the trims measure a leaf's mean arrival, not a far sink
  on it. The ``scan_out`` latches' early leaf is set by the ``shift`` output
  budget and the 0.7 ns skew limit together.
- Clock pin slew at one flop at typical, 9.5 ps over.
- Flat setup on two memories' read data, 0.02 to 0.03 ns, which the flow's
  repair margin does not cover on sign-off's extraction.
- ``make signoff`` on commit ``6a439b4`` or later has not run end to end;
  ``chip-route-11`` was built stage by stage from ``chip-route-8``'s placement.
