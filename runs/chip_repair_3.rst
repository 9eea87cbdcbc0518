Release 1.1 chip layout, clock stage
====================================

The layout of ``chip-repair-2`` passed the whole sign-off
(``chip-signoff-16``) but missed the core clock's skew limit of 0.7 ns over
every sink of the flat chip, at 0.754 ns at slow (``chip-checks-17``). The
runs below add one stage, ``5_10_clock``, between ``5_9_eco`` and the final
stage, on the build of ``chip-route-25`` with make told to keep every
earlier stage (``make -o``).

Cause
-----

Two groups set the spread, read with the timer on the signed-off netlists
and extraction:

- ``lockup_0_in``, the latch ahead of partition 0's scan input, opened at
  4.316 ns, 0.12 ns after the next sink. Its leaf is fed from the trunk
  through a chain of delay cells that the trims sized for the falling edge
  on the kit's Liberty, and the longest of them, ``clock_delay_467``, was a
  ``sg13g2_dlygate4sd3_1`` (0.59 ns at slow).
- Partitions 2 and 3 took their clock 0.18 ns before partitions 0 and 1.
  The trims had ended the feeds of partitions 0 and 1 on a
  ``sg13g2_dlygate4sd1_1`` and those of partitions 2 and 3 on a
  ``sg13g2_buf_2`` (``clock_delay_629`` and ``clock_delay_630``), 0.14 ns
  apart at slow on the platform's Liberty.

With the three cells swapped in the timer (``replace_cell``) on that
extraction, the skew read 0.480 ns at slow and 0.194 ns at fast, flat hold
was unchanged (+0.127 ns at slow, +0.051 ns at fast) and flat ``func`` setup
fell from +0.259 ns to +0.173 ns, at the scan_out latch ``lockup_3_out``.

Stage 5_10_clock, first route (``chip-repair-3``)
-------------------------------------------------

flow/tfb_chip/clock_skew.tcl makes the three swaps, followed by the last
repair stage's margins (0.15 ns shift hold, 0.5 ns func setup) and a route of
the whole chip (commit ``d9cd56d``, 8 threads). The flow's extraction read
func setup 0.000 ns and hold +0.127 ns after the route; 32,852 cells,
546,942 um2.

The sign-off run on it (``chip-signoff-17``) passed its first 19 groups,
among them slack, clocks and electrical, and was stopped before DRC, LVS and
the mutants, once the project's own check had failed. ``chip-record-14``
read setup 0.000 ns and hold +0.033 ns. The own checks (``chip-checks-18``)
passed but for the skew, which had grown:

.. code-block:: text

   FAIL core_clk flat slow_1p08V_125C: skew above 0.7 ns; insertion 3.923 to 4.781 ns (mean 4.593), skew 0.858 ns over 9332 sinks, earliest lockup_0_in/GATE_N, latest u_ch0/u_update/g_tap[1].correction[9]$_DFF_P_/CLK
   PASS core_clk flat fast_1p32V_m40C: insertion 1.645 to 2.260 ns (mean 2.161), skew 0.615 ns over 9332 sinks

Every sink below the trunk came about 0.8 ns later. The route had laid the
trunk's span from the central band to the north pads on Metal5 (878 um) and
Metal4 (700 um), where the route of ``5_9_eco`` had it on TopMetal1, so
``clock_trunk_0`` drove 0.40 pF against 0.26 pF and its wire to
``clock_trunk_1`` took 0.24 ns against 0.03 ns. The latches, fed above that
span, became the earliest sinks. The global router does not hold clock nets
to the layers that the flow gives them (Genesee-TFB plan, Clock tree), and
each repair stage routes them anew.

Stage 5_10_clock with the clock nets' guides kept (``chip-repair-4``)
----------------------------------------------------------------------

flow/eco.tcl now takes ``CLOCK_GUIDES``, the guide file of an earlier route.
After the new global route, each clock net whose pins all overlap its
earlier guides takes those guides, and the detailed route follows them.
``5_10_clock`` takes the guides of ``5_9_eco`` (commit ``022f1c9``,
8 threads):

.. code-block:: text

   eco: 1597 clock nets keep the guides of build/tfb_chip/5_9_eco.guide, 2 take new ones
   eco: routed again, mode func: setup 0.000 ns, hold 0.152 ns, slew misses 43, capacitance misses 39
   final: wns 0.000 ns, tns 0.000 ns, hold 0.152 ns, overflow 399, 32857 cells, 546969 um2

The detailed route ended with no violation and no antenna fault. The slew
and capacitance misses are those of the flow's own extraction, as in the
stages before; the sign-off's electrical check passed. The layout is
runs/chip_repair_3_final.png (the final stage's picture, cut to 64
colours).

Setup in ``func`` at slow reads 0.000 ns because ``lockup_3_out``, the
latch ahead of ``scan_out[3]``, borrows 0.18 ns of its 3.42 ns window on the
path from partition 3's last scan flop, 2.8 mm away. Its output reaches no
timed endpoint in ``func``, so the borrowed time is charged to no path.

Sign-off and own checks
-----------------------

Run ``chip-signoff-18`` is ``make signoff-tfb_chip JOBS=10`` on the layout
of ``chip-repair-4``, with ``chip-record-15`` (``--only
size,placement,routing,power,slack,exceptions,bench,constrained --record``,
3 jobs) beside it, which wrote runs/signoff.csv:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1936 s
   PASS  mutants      2 of 2 items passed, 2223 s
   PASS  lvs          24 of 24 items passed, 2596 s
   PASS  drc          3 of 3 items passed, 3048 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfb_chip: 31 passed; not applicable: frozen, rebuilt, faults

DRC and LVS are clean on the sealed and filled stream. Setup in ``func`` at
slow is 0.000 ns (the latch above), hold at fast +0.152 ns in both modes,
port skew of ``core_clk`` 0.195 ns in ``func`` against 0.5 ns and 0.400 ns
in ``shift`` against 1.2 ns, clock pin slew 130.4 ps at typical, IR drop
0.62% (7.40 mV), power 192.0 mW. Lines covered 98.1% and branches 96.4%.
Mutants: 29 of 30 caught (96.7%) and 19 of 20 in control (95%); the
sign-off set control mutant 97 aside by its rule and drew another
(runs/bench_7.rst), and the survivors are mutants 18 and 96 of
runs/bench_6.rst.

Run ``chip-checks-19`` is ``make -k own-checks`` on those results:

.. code-block:: text

   check_floorplan: 3406 checks of tfb_chip passed
   PASS shift-capture: every one of the 64 adc capture flops takes SCE from scan_en through buffers
   PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2635 2635 2635 2635
   PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, 0 pin changes and 0 partition port samples, slot_valid high from cycle 6133, 4 of 4 lanes ready at the end, run time 4 s
   PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.127; func fast_1p32V_m40C setup 0.641, hold 0.051; shift slow_1p08V_125C setup 0.387, hold 0.127; shift fast_1p32V_m40C setup 5.799, hold 0.051 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 4.402, skew 0.485; fast_1p32V_m40C insertion 2.009, skew 0.374 (ns)
   PASS lane table: 8 rows; ADC spread 0.196 ns at most, least margin 0.274 ns
   PASS sta checks: check-flat-timing check-clock-flat check-lanes check-flat-timing-fails check-clock-flat-fails check-lanes-fails

Every check's run on a bad input failed as it must. The four partitions'
flops now arrive within 0.03 ns of one another at slow (4.027 to 4.258 ns);
the whole tree is about 0.35 ns later than on ``chip-repair-2``'s layout,
within the 6.0 ns insertion limit.

Run ``latency-6`` (``make latency`` on ``chip-signoff-18`` and
``channel-signoff-12``) passed:

.. code-block:: text

   PASS latency run: 46 points, every run BENCH PASS, the netlists' latencies equal the RTL's; ADC pin to DAC pin at most 20.563 core cycles at the bench's phases and 21.133 at any phase with lanes up to a core cycle apart, limit 24

Run ``handoff-4`` is ``make handoff HANDOFF_RUN=chip-repair-4`` at
``584e78f`` and ``make check-handoff``. Its 20 files were read back into
KLayout, OpenROAD and OpenSTA:

.. code-block:: text

   PASS pin margins: 7 groups at 2 corners; least setup margin 0.274 ns (dac_data* func slow_1p08V_125C), least hold margin 0.498 ns (dac_data* func slow_1p08V_125C)
   PASS sta flat func: tfb_chip linked from tfb_channel.v and tfb_chip.v, tfb_chip.spef and tfb_channel.spef on u_ch0 to u_ch3 and tfb_chip.func.sdc read; clocks 10, worst setup 0.000 ns, worst hold 0.052 ns, drivers without parasitics 91, all on ports
   PASS hand-off read-back: 17 views of chip-repair-4 in build/handoff

Runs ``chip-release-2`` and ``channel-release-2`` are ``signoff run
--release`` at ``974aee6`` on this build and on the partition's build of
``channel-signoff-12``, with the locked limits beside them (16:03 to 17:19
UTC, 5 and 3 jobs): ``SIGNOFF PASS tfb_chip: 31 passed; not applicable:
frozen, rebuilt, faults`` and ``SIGNOFF PASS tfb_channel: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with the figures of
``chip-signoff-18`` and ``channel-signoff-12``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``chip-signoff-16``, ``chip-checks-17``
     - ``chip-signoff-18``, ``chip-checks-19``
   * - verdict, own checks
     - ``SIGNOFF PASS``; core_clk skew fails
     - ``SIGNOFF PASS``; every own check passes
   * - core_clk flat skew, slow and fast
     - 0.754 ns, 0.258 ns
     - 0.485 ns, 0.374 ns
   * - core_clk flat insertion at slow
     - 3.562 to 4.316 ns
     - 3.917 to 4.402 ns
   * - setup in ``func`` at slow, sign-off and flat
     - +0.313 ns, +0.259 ns
     - 0.000 ns (latch borrowing), 0.000 ns
   * - hold at fast, sign-off and flat
     - +0.131 ns, +0.051 ns
     - +0.152 ns, +0.051 ns
   * - cells, cell area
     - 32,768, 545,605 um2
     - 32,857, 546,969 um2
   * - power (workload)
     - 191.9 mW
     - 192.0 mW

Not run and weaknesses
----------------------

- flow/tfb_chip/clock_skew.tcl names three cells of this build. In a build
  from an empty folder, whose trims read the platform's Liberty from the
  start, those names may stand for other cells or none (the stage then
  stops). Such a build has not been run.
- The guides that the clock nets keep are those of one earlier route, and
  the detailed route inside them can still differ: the tree came 0.35 ns
  later than on ``5_9_eco``'s layout, evenly over the sinks.
- The layout was not made by one ``make signoff`` from an empty build
  folder, which signing off asks for. The stages before the repairs read
  the kit's standard-cell Liberty.
