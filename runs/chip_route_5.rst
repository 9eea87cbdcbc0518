Chip clock leaves, routed trims and repair
==========================================

Run ``chip-route-5`` takes the placement of the main build (run ``chip-place-14``,
8 threads) through the clock tree, the balance on global routes, global and
detailed routing and the final stage at commit ``a0bc320``, on 6 threads,
with the partition's layout and views of ``ch-route-3``; its final stage read
the detailed route directly (``FROM_STAGE=5_2_route``), without the repair
stage of that commit. Run ``chip-route-6`` takes the detailed route of
``chip-route-5`` through the clock trims of both modes, repair in ``shift``
and a new route of the whole design, on 6 threads, with the scripts of commit
``b416a9b`` but with the repair in ``shift`` alone (the flow of ``b416a9b``
repairs in ``shift`` and then in ``func``; see below). Slack in the stage
reports is the flow's own figure on its own extraction, at
``slow_1p08V_125C`` for setup and both corners for hold. Arrivals are at slow,
on the flow's extraction, without derating.

A build from an empty folder
----------------------------

``make signoff`` was started from an empty build folder on a clean checkout of
``30737ce``. The partition was built to its final stage, stream and views in
14 minutes. The chip stopped at placement: the place stage's own constraint
check (flow/checks.tcl) failed in ``shift`` on the 64 ADC capture flops' data
pins, which the ``shift`` constraints leave untimed behind a scan enable held
high (commit ``5d74461``). The main build's placement predated that
constraint change, so the stages had not run on it. The check now counts such
inputs and fails on any other open endpoint; a third bad input, a flop whose
clock pin is held constant, must fail it (``check-flow-fails``). A second build
from an empty folder at ``a0bc320`` ran the partition and the chip through its
global-route stage and was then stopped, because the repair stage of that
commit was found faulty in the runs below. ``make signoff`` has still not run
end to end.

Clock leaves (commit ``a0bc320``)
---------------------------------

In ``chip-partial-4`` the host_clk tree's fourth-level branches ran 1 to 2 mm,
with 1.0 to 2.2 ns of slew at their leaf buffers, and its leaves spread from
2.4 to 3.5 ns after routing. Its grid spanned the whole core's height because
ten receive stages of the host link sit beside the host pads, north of the
partitions. These sinks now come off the tree's build and hang on a leaf of
their own, and the host tree is balanced on global routes as the core tree is.
The four ``scan_out`` lockup latches also come off the build, on a leaf of
their own brought 0.35 ns ahead of the core target, for the ``shift`` output
budget (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``chip-route-4``
     - ``chip-route-5``
   * - global route: setup, hold (ns)
     - -0.610, -0.267
     - +0.034, +0.080
   * - global route: overflow
     - 330
     - 204
   * - routed, flow's extraction: setup, hold (ns)
     - +0.176, -0.103
     - +0.165, +0.068
   * - host_clk leaves (ns)
     - 2.4 to 3.5
     - 3.48 to 3.69, the north leaf 4.10
   * - core_clk groups (ns)
     - 3.88 to 4.84
     - most sinks 4.2 to 4.5; partitions 4.05, 4.39, 4.39, 4.67; the core
       reset synchronizer's leaf 5.14; the scan_out leaf 4.32

Sign-off of ``chip-route-5``
----------------------------

The whole run ``chip-signoff-3`` on the filled and sealed stream of
``chip-route-5``:

- Passed: design, size, structure, equivalence, antenna, parasitics, corners,
  crossings, bench, placement, grid, constrained, exceptions, constraints,
  power, gatesim, macros, coverage, routing and IR; DRC, LVS and mutants had not finished when these records were written, after more than two hours beside other runs. Setup and hold in
  ``func`` are met at every corner, for the first time at the chip; the
  pending rows for them stood empty.
- ``shift``: scan_out setup -0.867 ns (the scan_out leaf 0.33 ns late against
  its goal); rst_n removal -0.275 ns at slow and -0.375 ns at fast, to the host
  and core reset synchronizers; hold -0.775 ns at slow and -0.063 ns at fast,
  from the response FIFO's write pointer into its synchronizer (the host test
  clock 0.81 ns late).
- Electrical: slew 3.48 ns against 2.51 ns on the edge diodes of partition
  outputs; 741 fF against 600 fF on ``u_rx_lane0/sample_data[13]``, 645 fF on
  the host mux's output, 682 fF against 512 fF on the ``scan_in[2]`` pad's
  core pin in ``shift``; fanout 10 against 8 on the north host leaf.
- Clocks: port skew in ``shift`` 1.378 ns against 1.2 ns (the host receive
  stages at 5.76 ns against a mean of 4.38 ns); clock pin slew 202 ps against
  150 ps at ``u_capture/kick_wdata[14]``.

Trims and repair on the routed design
-------------------------------------

The global-route measure leaves single groups of the routed tree up to 0.8 ns
off, and the repair at global route misses slew, capacitance and hold that
only routed wires show. Three ways of repairing the routed chip were run on
``chip-route-5``'s detailed route:

- Repair, then an incremental detailed route of the touched nets: the router
  refused to read back its own wires of 22 nets at off-grid pins of pads,
  SRAMs and partitions (DRT-1010, "unsupported non-orthogonal wire"), also
  after those nets' wires were taken out in the same session.
- The same with every net on a pad, SRAM or partition pin cleared before the
  router first reads the design (1,962 nets): it started from 286,335
  violations, and was stopped.
- An incremental global route of the repair, then every signal net routed
  again: the router left nets unrouted, since an incremental global route
  gives guides to the changed nets only. With a full global route and its
  guides, every net routed clean (0 violations, 0 antenna violations after
  one repair round), but a new route moves weak drivers' long wires: after a
  repair in ``func`` alone and a new route, setup read -1.19 ns, on the reset
  tree's ``buf_1`` chains from the late core reset synchronizer.

The clock trims (flow/tfb_chip/trim.tcl) measure every group on the routed
extraction before any edit, then edit with placement estimates in force: the
timer stopped with an assertion when arrivals were read on nets edited under
extracted parasitics, and a trim had read a delay cell that another trim had
taken out. On ``chip-route-5`` the ``func`` trim fed the core reset
synchronizer's leaf and the scan_out leaf anew from the trunk's first repeater
(374 and 862 um away), padded ``u_ch1`` and two early groups, took out one
delay cell ahead of the north host leaf and split that leaf, which drove ten
pins. ``u_ch3`` (0.33 ns late) found no tree net early enough within 800 um and
stays late. The ``shift`` trim padded the test clocks of ADC lanes 0 and 3
(0.65 and 0.19 ns early) and fed the host test clock anew from the trunk's
third repeater (0.81 ns late).

Run ``chip-route-6`` then repaired in ``shift`` (74 cells new or resized) and
routed the design again:

The whole run ``chip-signoff-4`` on its filled and sealed stream (figures in
runs/signoff.csv):

- ``shift``: scan_out setup met, rst_n removal met, hold -0.036 ns at slow on
  two endpoints of the response FIFO's synchronizer; port skew 1.205 ns
  against 1.2 ns.
- ``func``: hold met; setup -0.874 ns on 32 endpoints, the request FIFO's read
  count into its read data; recovery -0.035 ns from the core reset
  synchronizer into ``u_capture``.
- Electrical: slew up to 7.62 ns on partition-output diodes and 1,167 fF
  against 300 fF on buffers that the repair of slew and capacitance had put on
  long nets, sized for nets that had no wires yet.
- Clock pin slew 199.8 ps against 150 ps at ``u_cordic/rsp_valid[0]``.
DRC, LVS, equivalence, gatesim and mutants had not finished when these
records were written. The design checks that finished (bench, structure,
crossings, placement, grid, routing, power, IR, coverage) passed.

Setup in ``func`` fell from +0.165 to -0.582 ns on the flow's extraction,
on the request FIFO's read data, where the ``shift`` repair had put cells, and
which is a core_clk path in ``func``. The flow of commit ``b416a9b``
therefore repairs in ``shift`` without routing, then in ``func`` on the same
extraction, and routes once after both. A run of that flow was stopped when
``chip-signoff-4`` showed the slew and capacitance repair's buffers; from
commit ``ac5b9a3`` the routed design is repaired for setup and hold alone, and
run ``chip-route-7`` takes the trims of ``chip-route-6`` through that repair
(11 hold cells in ``shift``, none in ``func``) and a new route:

- Flow's extraction: ``func`` setup +0.176 ns and hold +0.015 ns; ``shift``
  setup +0.249 ns and hold +0.034 ns at slow, +0.015 ns at fast; 27,219
  cells, 458,829 um2, global-route overflow 0 (runs/chip_route_7.png).
- Partial run ``chip-partial-7`` (slack, clocks, electrical, on 4 threads):
  every setup, hold, recovery and removal item is met in both modes at every
  corner, and every clock item passes (port skew and clock pin slew
  included). Electrical fails: slew 4.18 ns against 2.51 ns on the
  ``scan_in[2]`` pad's net to ADC lane 2's chain head and its diodes, 3.62 ns
  on the diodes of two partition outputs, 2.85 ns on the ``test_mode`` net at
  the host clock mux; 946 fF against 512 fF on the ``scan_in[2]`` pad's core
  pin in ``shift`` and 607.5 fF against 600 fF on the host clock mux's output.
  The scan inputs are held by case analysis in ``func``, so no repair before
  routing sees their nets.
- Own checks ``chip-checks-7`` (``check-clock-flat`` and ``check-flat-timing``
  on the partial run's netlist and parasitics, with the partition's of
  ``channel-signoff-2``): ``core_clk`` insertion 3.785 to 4.908 ns at slow and
  1.612 to 2.232 ns at fast, within 6.0 ns; skew 1.123 ns at slow (fail) and
  0.620 ns at fast. The earliest sink is the core reset synchronizer, which
  the trim fed from the trunk's first repeater and which came out early
  rather than late; the latest is a lockup latch. Flat timing: ``func`` setup
  -0.439 ns at one endpoint inside ``u_ch2``, hold -0.019 ns at fast on three
  data pins of the kick capture SRAM in both modes; ``shift`` setup and slow
  hold met. ``check-lanes`` passed: ADC capture spread 0.222 ns at most, DAC
  setup margin 0.105 ns and hold margin 0.449 ns at least, at slow.
  ``scan-shift-chip`` passed: the four chains shift exactly, lengths 2617,
  2617, 2617 and 2616. The utilization, shift-capture and reset checks were
  not run on this layout.

``chip-route-7`` has had no whole run: DRC, LVS, IR, power and the netlist
checks (gatesim, equivalence, scan shift) are not yet known for it. Its tree
stages ran with the scripts of ``a0bc320``; since ``b416a9b`` the tree stage
itself splits a leaf of more than eight sinks (the north host leaf, which the
trim split in ``chip-route-7``), and that tree stage has not yet run.

Open
----

- Electrical on ``chip-route-7``: buffer the scan input nets in a mode that
  sees them, the partition outputs' long nets and the ``test_mode`` net.
- ``core_clk`` skew at slow: the synchronizer's new feed overshot; the trim's
  feed estimate (0.0003 ns/um) is not checked after the edit.
- ``u_ch3`` stays 0.33 ns late, with no tree net early enough within 800 um.
- A whole run of the current flow's layout, and ``make signoff`` end to end.
