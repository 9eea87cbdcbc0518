Release 1.1 from an empty build folder at 00babbe
=================================================

Run ``clean-build-8`` is ``make signoff FLOW_THREADS=10 JOBS=5`` started on
2026-12-28 at 23:24 UTC from a clean clone of ``00babbe`` with an empty
build folder and the locked files beside it. No file of the clone was
changed while it ran, and no stage was kept or run by hand. Every stage of
both levels ran, every detailed route ended with no violations, and both
levels reached their GDS and their whole sign-off. The partition passes;
the chip does not, so release 1.1 is not signed off.

.. image:: clean_build_8_final.png

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``tfb_channel`` to final
     - 23:24 to 23:32
     -
   * - ``signoff-tfb_channel`` (run ``channel-signoff-16``)
     - 23:32 to 23:55
     - ``SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``; setup +0.269 ns, hold +0.095 ns,
       384,727 um2 of cells, 23.9 mW, the figures of ``channel-signoff-15``
   * - ``signoff run --release`` of the partition (run
       ``channel-release-5``, 4 jobs, beside the chip's flow)
     - 00:22 to 00:48
     - ``SIGNOFF PASS tfb_channel: 30 passed`` with the lock compared
   * - ``tfb_chip`` floorplan to the balance stage
     - 23:33 to 23:43
     -
   * - global route and its repair (``5_1_grt``), shift hold (``5_1_shift``)
     - 23:43 to 00:23
     - setup 0.000 ns, hold -0.037 ns, 428 routing cells of overflow at
       global route
   * - first detailed route (``5_2_route``)
     - 00:23 to 00:38
     - no violations
   * - first trims, first trim route (``5_3_trim_route``)
     - 00:38 to 00:55
     - 29,490 nets kept their guides, 424 took new ones; no violations;
       setup 0.000 ns, hold -0.029 ns
   * - second trims, second trim route (``5_3_retrim_route``)
     - 00:56 to 01:09
     - 29,824 nets kept their guides, 283 took new ones; no violations;
       setup -0.096 ns, hold -0.022 ns
   * - repair in ``shift`` and ``func``, route (``5_3_eco``)
     - 01:09 to 01:28
     - 671 nets took new guides; no violations; setup 0.000 ns, hold
       -0.285 ns
   * - DAC drivers, last repair, route (``5_4_eco``)
     - 01:28 to 01:47
     - 305 cells new or changed in ``shift``, 59 in ``func``; 1,006 nets
       took new guides; no violations; setup 0.000 ns, hold +0.140 ns; the
       flow's own view shows 50 slew and 39 capacitance misses
   * - final stage, stream, seal ring and fill
     - 01:47 to 01:56
     - 31,896 cells, 532,550 um2
   * - ``signoff-tfb_chip`` (run ``chip-signoff-19``)
     - 01:56 to 03:05
     - ``SIGNOFF FAIL tfb_chip (not signed off): 28 passed; failed:
       clocks, electrical, record; not applicable: frozen, rebuilt, faults``
   * - ``signoff run --release`` of the chip (run ``chip-release-3``, 5
       jobs, beside ``chip-signoff-19``)
     - 01:56 to 02:46
     - the same verdict and figures as ``chip-signoff-19``

The figures of the flow's stages are the flow's own, from the log of the
run. Each route after the first matched the trials of the same stages on
``clean-build-6``'s database (``chip-trial-4`` and ``chip-trial-5``,
runs/clean_build_6.rst) in every figure: the flow repeats with the thread
count pinned.

The chip's sign-off
-------------------

``chip-signoff-19`` passed DRC and LVS, setup (0.000 ns at slow, a
scan_out latch that borrows) and hold (+0.140 ns at fast), IR drop (0.62%,
7.42 mV), crossings, equivalence, the bench, mutants and coverage. It
failed three checks:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst u_host_link/u_request_fifo/hold9928/A 2.769 ns (at most 2.507), ANTENNA_322/A 2.769 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 7 pins over; worst u_host_link/u_request_fifo/hold9928/A 2.769 ns (at most 2.507), ANTENNA_322/A 2.769 ns (at most 2.507)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 427.3 fF (at most 300)
         fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 381.8 fF (at most 300)
         fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 336.4 fF (at most 300)
   FAIL  clocks       23 of 25 items passed
         fail slew/func/typ_1p20V_25C: 2369.7 ps (at most 150), lockup_1_617/GATE_N; 1 of 3287 pins over
         fail slew/shift/typ_1p20V_25C: 2369.7 ps (at most 150), lockup_1_617/GATE_N; 1 of 3287 pins over
   FAIL  record       19 of 21 items passed
         fail cell_area_um2: 5.3255e+05, recorded as 5.4697e+05 (within 1.09e+04)
         fail excepted_endpoints: 924, recorded as 926 (within 0.02)

Causes, read on the run's databases:

- ``lockup_1_617`` is a scan lockup latch on ``host_north_leaf``, a
  ``host_clk`` leaf that it shares with four receive-stage flops. The
  trims measure a latch among flops at its own pin, on its falling edge.
  The first trim pass found it 1.373 ns after its goal and no tree net
  early enough, and left it. The second found it 1.250 ns late, and fed the latch's own clock pin
  straight from the ``host_clk`` root net ``clknet_0_host_clk_muxed``, 1,717 um away
  (``balance: lockup_1_617 fed anew from clkbuf_0_host_clk_muxed, 1717 um
  away``, log of ``5_3_retrim_func``), since the trims let a latch take its
  feed from as far as the trunk. The plan means that for a latch's own
  leaf, not for a latch's bare pin. In the final extraction the root net
  holds 0.95 pF. The latch's clock pin sees 2.37 ns of slew at typical.
  The load on the root buffer also delays every other ``host_clk`` sink;
  by how much was not measured on this build.
- The slew and capacitance misses are on a chain of four
  ``sg13g2_dlygate4sd3_1`` (``hold9936``, ``hold9927``, ``hold9668``,
  ``hold9928``) from the ``scan_in[1]`` pad at the north-west corner to the
  head of chain 1, ``u_host_link/u_request_fifo/storage[1][1]``, about
  2.2 mm to the south. The last repair in ``shift`` (``5_4_eco_shift``, 305 cells)
  laid it after ``5_3_eco`` had left hold at -0.285 ns. That the later
  ``host_clk`` tree made this path hold-critical is the likely cause; it
  was not shown on this build.
- The record check compares the run's figures with runs/signoff.csv,
  which holds the figures of the last chip layout that passed sign-off
  (``chip-signoff-18``, commit ``022f1c9``).

The three checks stand in signoff/pending with these figures.

The project's own checks and the latency run
--------------------------------------------

``make signoff`` ran the own checks (run ``chip-checks-20``) and the
latency run (run ``latency-7``) on the exports of ``chip-signoff-19`` and
``channel-signoff-16``, from 03:05 to 03:35, and exited with 1 because of
the chip's sign-off. Every own check passed, and every bad-input test
failed as it must:

.. code-block:: text

   check_floorplan: 2187 checks of tfb_channel passed
   check_floorplan: 3406 checks of tfb_chip passed
   PASS shift-capture: every one of the 64 adc capture flops takes SCE from scan_en through buffers
   PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2635 2635 2635 2635
   PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, 0 pin changes and 0 partition port samples, slot_valid high from cycle 6133, 4 of 4 lanes ready at the end, run time 3 s
   PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.134; func fast_1p32V_m40C setup 0.609, hold 0.100; shift slow_1p08V_125C setup 0.233, hold 0.134; shift fast_1p32V_m40C setup 5.699, hold 0.100 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 4.646, skew 0.506; fast_1p32V_m40C insertion 2.220, skew 0.435 (ns)
   PASS lane table: 8 rows; ADC spread 0.175 ns at most, least margin 0.178 ns
   PASS sta checks: check-flat-timing check-clock-flat check-lanes check-flat-timing-fails check-clock-flat-fails check-lanes-fails
   PASS latency run: 46 points, every run BENCH PASS, the netlists' latencies equal the RTL's; ADC pin to DAC pin at most 20.475 core cycles at the bench's phases and 21.043 at any phase with lanes up to a core cycle apart, limit 24

Since the chip failed its sign-off, no hand-off was made of this build and
release 1.1 was not tagged.
