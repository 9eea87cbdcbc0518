Chip clock tree and routing
===========================

Runs ``chip-cts-1`` to ``chip-route-2`` took ``tfb_chip`` from placement to a
routed database and GDS on 8 threads, with the partition's views from
``ch-route-3``. ``chip-route-2`` repeats ``chip-route-1`` from a new placement
(``chip-place-14``) after a fix to the scan stitching. Slack is the flow's own figure at
``slow_1p08V_125C`` for setup and at both corners for hold, in ``func``.

Clock tree
----------

The trunk, the capture and DAC leaves and the taps of the test clock inputs
are built by flow/tfb_chip/clock.tcl around the tree builder, as the plan's
clock tree section describes. The first attempts showed three faults, each
read off the paths and the clock arrivals:

* The shift hold repair put 4 to 6 ns of delay on every ADC data pin, since the
  scan flops' hold arcs carry no condition on the scan enable and the pins
  have zero hold against the ``core_clk`` pin. That cost the pins' setup in
  ``func`` (-6.187 ns). The ``shift`` mode now holds ``scan_en`` high and takes
  the capture flops' d pins off hold, with the proof in
  ``check-shift-capture``.
* The rising-edge capture leaf was a delay cell alone, whose output slew into
  eight flops was 0.89 ns at slow. It is now a delay cell and a buffer, with the
  cell chosen by measuring the two groups' clock arrivals for each candidate at
  both corners.
* The host link's test clock, fed from a register leaf, was 6.9 ns late in
  ``shift``; fed from the trunk's first repeater it was 0.7 ns early; in both
  cases the hold repair in ``shift`` put delay on logic that the core's own
  paths share, and ``func`` lost up to 0.66 ns. Each mux is now fed from the
  register tree at the depth that matches its own tree. The host link still
  lands about 0.8 ns behind the core registers in ``shift``, so the level count
  is only a first estimate.

The tree builder reported a register tree 18 to 19 levels deep below the root,
most of them wire repeaters of the H-tree over the 2 by 3.5 mm core.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells
   * - global placement
     - ``chip-place-13``
     - 0.005
     - 0.000
     - -0.591
     - 0
     - 22,318
   * - clock tree, repair in func and hold in shift
     - ``chip-cts-1``
     - -0.565
     - -2.638
     - 0.101
     - 0
     - 24,647
   * - global route and repair
     - ``chip-grt-1``
     - 0.057
     - 0.000
     - -0.417
     - 0
     - 26,536
   * - detailed route, extracted
     - ``chip-route-1``
     - 0.035
     - 0.000
     - -0.000
     - 0
     - 26,630
   * - global placement, new chains
     - ``chip-place-14``
     - 0.011
     - 0.000
     - -0.591
     - 0
     - 22,317
   * - clock tree, repair in func and hold in shift
     - ``chip-cts-2``
     - -0.669
     - -3.662
     - 0.101
     - 0
     - 24,648
   * - global route and repair
     - ``chip-grt-2``
     - 0.028
     - 0.000
     - -0.102
     - 0
     - 26,604
   * - detailed route, extracted
     - ``chip-route-2``
     - -0.207
     - -0.207
     - -0.034
     - 0
     - 26,706

After the tree the worst paths ran from ``u_host_link/link_break`` through two
hold delay cells that the ``shift`` repair had put on its output, which the
global route stage's setup repair took back. Global routing needed 25 extra
iterations to reach zero overflow with Metal2 and Metal3 held back by 0.65 and
0.5. Detailed routing reached zero violations in its fifth iteration; three
rounds of antenna repair left one violation, on ``u_cordic/net4568``.
1,361 diodes sit beside the partitions' inputs and the gates that their outputs
drive, since the partition's abstract carries no antenna figures.

The first whole run of ``chip-route-1`` (only its timing, layout and logic
groups) found two scan chains whose top segment ended on a synchronizer's
first stage (``u_pointer_sync.stage1[3]`` of lane 2 and
``u_core_reset_sync.stage1``) just before the lockup latch into a partition,
which fails the crossing check as review finding R8 foresaw. The stitcher now
moves such a flop to the front of its run, and ``chip-route-2`` was placed and
routed again with it. Its detailed route also reached zero violations, and its
antenna rounds left none.

A scripted ECO on the routed database (clock-net, slew and hold repair with
incremental routing) stopped in detailed routing with DRT-1010, a
non-orthogonal wire left on a touched net, and was taken out of the flow
again. Its targets stand in signoff/pending.

The merged layout gets the kit's seal ring in its top cell. The kit's cell
lays its width along y, so the first try put the ring across the die at 2692
by 4250 um turned; flow/check_sealring.py now holds the ring to the die and
failed on that layout. The stream is not filled: the kit's metal fill took 12
minutes, and its front-end fill and the project's own tiled fill had not ended
within half an hour.

Utilization, as the plan defines it, is 21.3% in the routed database by
``check-utilization``; the die is set by the pad ring. The chains hold 3,199 of
3,199 top scan flops and ``check-shift-capture`` passes.

.. image:: chip_route.png
