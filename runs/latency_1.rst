Latency across ADC clock phases on the RTL and the final netlists
=================================================================

Run ``latency-1`` runs the testbench's ``latency`` test on the RTL and on the
final netlists of layout ``chip-route-11``, with the four partitions as
their own netlists. The testbench, model and RTL are those of commit
``6e10152``, unchanged since ``57000bd``, which made the partition and the
placement of ``chip-route-11``. Both runs pass: at every common ADC clock
phase the four channels have the same latency, between 18.000 and 18.972
core cycles, and with the lanes skewed by up to one core cycle the longest
is 19.441 core cycles, within the limit of 24.

How the netlists are simulated
------------------------------

The sign-off command runs the testbench on netlists in its gatesim check
with Verilator (``--binary --timing``, cells from their Liberty functions,
no delays), once from each of three random starts and once from all ones.
At the chip level its run simulates the chip's netlist with each partition
as RTL, and the partition's run simulates the chip's RTL with the
partition's netlist, so neither puts the two netlists together. This run
uses the sign-off runs' own forms of the two netlists, each level's
``gatesim/final/flat.sv`` (``chip-signoff-6`` for the chip, from its export
of ``chip-route-11``; ``channel-signoff-3`` for the partition) and their
cell and memory models (``models.sv``, the same file at both levels), with
no RTL file at all, and builds them with the sign-off's Verilator command
line. Each netlist prints its own closing marker, and the netlist runs
printed it five times (the chip and four partitions) where the sign-off's
chip run printed it once.

Commands, from a copy of the project at ``6e10152`` (``PROJ``), with
``OUT`` the run's folder and ``SO`` the sign-off results of
``chip-route-11``::

    # RTL
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $OUT/rtl/obj \
      --cc --main --exe --prefix Vbench --top-module tfb_chip_tb -o bench --x-initial unique \
      --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -I$PROJ/model -I$PROJ/tb \
      -I$PROJ/rtl -I$PROJ $SO/tfb_chip/bench/models.sv $PROJ/rtl/*.sv $PROJ/model/tfb_model.sv \
      $PROJ/tb/tfb_checker.sv $PROJ/tb/tfb_chip_tb.sv
    make -s -C $OUT/rtl/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    $OUT/rtl/obj/bench +verilator+seed+1 +test=latency +period_ns=8.5034

    # netlists: the same options, with these sources in place of the RTL and its models
    verilator ... --Mdir $OUT/netlist/obj ... -I$PROJ/model -I$PROJ/tb -I$PROJ \
      $SO/tfb_chip/gatesim/final/flat.sv $SO/tfb_channel/gatesim/final/flat.sv \
      $SO/tfb_chip/gatesim/final/models.sv $PROJ/model/tfb_model.sv $PROJ/tb/tfb_checker.sv \
      $PROJ/tb/tfb_chip_tb.sv
    make -s -C $OUT/netlist/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
    $OUT/netlist/obj/bench +verilator+seed+1 +test=latency +period_ns=8.5034 +verilator+rand+reset+2 +verilator+seed+N   # N = 1, 2, 3
    $OUT/netlist/obj/bench +verilator+seed+1 +test=latency +period_ns=8.5034 +verilator+rand+reset+1

Every run was started from the project's root, as the sign-off starts its
own.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - build
     - simulation
     - verdict
   * - RTL
     - zero
     - 3 min 18 s
     - 9.9 s (06:26:23 to 06:26:33 UTC)
     - ``BENCH PASS``, 0 errors
   * - netlists, seed 1
     - random
     - 4 min 7 s
     - 105.3 s (06:28:00 to 06:29:45 UTC)
     - ``BENCH PASS``, 0 errors
   * - netlists, seed 2
     - random
     - same build
     - 93.9 s (06:29:45 to 06:31:19 UTC)
     - ``BENCH PASS``, 0 errors
   * - netlists, seed 3
     - random
     - same build
     - 91.4 s (06:29:45 to 06:31:17 UTC)
     - ``BENCH PASS``, 0 errors
   * - netlists, all ones
     - ones
     - same build
     - 101.8 s (06:28:00 to 06:29:42 UTC)
     - ``BENCH PASS``, 0 errors

The lines that every run printed at its end::

    latency jump between 4250 and 4500 ps of adc phase
    latency jump between 12750 and 13000 ps of adc phase
    latency jump between 21250 and 21500 ps of adc phase
    latency jump between 29750 and 30000 ps of adc phase
    latency over the sweep: 153074 to 161340 ps at a common phase
    FIGURE latency_max_cycles 19.441
    FIGURE latency_spread_ns 0.000
    test latency: 0 errors, 1497 requests, 1497 responses, 88 schedule epochs, 88 discovered
    BENCH PASS

What the test does
------------------

The test holds the chip in reset, moves the four ADC clocks to a phase,
releases ``rst_n`` and measures each channel's latency from the ADC clock
edge that captures a word's high byte at the pins to the ``dac_clkN`` edge
that captures the kick's high byte. It sweeps the phase over a bunch period
in steps of 1 ns, with two resets at each phase that differ in their
sub-cycle offset, and bisects twice each step across which the latency
rises. At each point it fails on a latency that differs between the two
resets, a kick of bunch 0 that leaves a lane on another ``dac_clkN`` edge,
or a latest lane whose kick does not reach the pins exactly 18 core cycles
plus d after its falling edge (d being the wait from its buffer write to
the next ``core_clk`` rising edge). Over the sweep it fails on a spread of
more than one core cycle and on a latency above 24 core cycles. Four more
points skew the lanes by 0, 1/3, 2/3 and 1 core cycle. The testbench's core
period is 8.504 ns.

Latencies
---------

Phase and lane skew are in ns from the ADC clock's reference edge, latencies
in ns for channels 0 to 3, on the RTL and on the netlists from seed 1, and
the last column is channel 0's latency in core cycles as the testbench
prints it. The two resets at each phase gave the same figures, and the
netlist runs from seeds 2 and 3 and from all ones printed the same
latencies as the RTL to the picosecond at every point.

======  =======================  =======  =======  =======  =======  =======  =======  =======  =======  ==========
phase   lane skew                RTL ch0  RTL ch1  RTL ch2  RTL ch3  net ch0  net ch1  net ch2  net ch3  ch0 cycles
======  =======================  =======  =======  =======  =======  =======  =======  =======  =======  ==========
0.000   0                        157.324  157.324  157.324  157.324  157.324  157.324  157.324  157.324  18.500
1.000   0                        156.324  156.324  156.324  156.324  156.324  156.324  156.324  156.324  18.382
2.000   0                        155.324  155.324  155.324  155.324  155.324  155.324  155.324  155.324  18.265
3.000   0                        154.324  154.324  154.324  154.324  154.324  154.324  154.324  154.324  18.147
4.000   0                        153.324  153.324  153.324  153.324  153.324  153.324  153.324  153.324  18.030
4.250   0                        153.074  153.074  153.074  153.074  153.074  153.074  153.074  153.074  18.000
4.500   0                        161.328  161.328  161.328  161.328  161.328  161.328  161.328  161.328  18.971
5.000   0                        160.828  160.828  160.828  160.828  160.828  160.828  160.828  160.828  18.912
6.000   0                        159.828  159.828  159.828  159.828  159.828  159.828  159.828  159.828  18.794
7.000   0                        158.828  158.828  158.828  158.828  158.828  158.828  158.828  158.828  18.677
8.000   0                        157.828  157.828  157.828  157.828  157.828  157.828  157.828  157.828  18.559
9.000   0                        156.828  156.828  156.828  156.828  156.828  156.828  156.828  156.828  18.442
10.000  0                        155.828  155.828  155.828  155.828  155.828  155.828  155.828  155.828  18.324
11.000  0                        154.828  154.828  154.828  154.828  154.828  154.828  154.828  154.828  18.206
12.000  0                        153.828  153.828  153.828  153.828  153.828  153.828  153.828  153.828  18.089
12.500  0                        153.328  153.328  153.328  153.328  153.328  153.328  153.328  153.328  18.030
12.750  0                        153.078  153.078  153.078  153.078  153.078  153.078  153.078  153.078  18.001
13.000  0                        161.332  161.332  161.332  161.332  161.332  161.332  161.332  161.332  18.971
14.000  0                        160.332  160.332  160.332  160.332  160.332  160.332  160.332  160.332  18.854
15.000  0                        159.332  159.332  159.332  159.332  159.332  159.332  159.332  159.332  18.736
16.000  0                        158.332  158.332  158.332  158.332  158.332  158.332  158.332  158.332  18.619
17.000  0                        157.332  157.332  157.332  157.332  157.332  157.332  157.332  157.332  18.501
18.000  0                        156.332  156.332  156.332  156.332  156.332  156.332  156.332  156.332  18.383
19.000  0                        155.332  155.332  155.332  155.332  155.332  155.332  155.332  155.332  18.266
20.000  0                        154.332  154.332  154.332  154.332  154.332  154.332  154.332  154.332  18.148
21.000  0                        153.332  153.332  153.332  153.332  153.332  153.332  153.332  153.332  18.031
21.250  0                        153.082  153.082  153.082  153.082  153.082  153.082  153.082  153.082  18.001
21.500  0                        161.336  161.336  161.336  161.336  161.336  161.336  161.336  161.336  18.972
22.000  0                        160.836  160.836  160.836  160.836  160.836  160.836  160.836  160.836  18.913
23.000  0                        159.836  159.836  159.836  159.836  159.836  159.836  159.836  159.836  18.795
24.000  0                        158.836  158.836  158.836  158.836  158.836  158.836  158.836  158.836  18.678
25.000  0                        157.836  157.836  157.836  157.836  157.836  157.836  157.836  157.836  18.560
26.000  0                        156.836  156.836  156.836  156.836  156.836  156.836  156.836  156.836  18.443
27.000  0                        155.836  155.836  155.836  155.836  155.836  155.836  155.836  155.836  18.325
28.000  0                        154.836  154.836  154.836  154.836  154.836  154.836  154.836  154.836  18.207
29.000  0                        153.836  153.836  153.836  153.836  153.836  153.836  153.836  153.836  18.090
29.500  0                        153.336  153.336  153.336  153.336  153.336  153.336  153.336  153.336  18.031
29.750  0                        153.086  153.086  153.086  153.086  153.086  153.086  153.086  153.086  18.002
30.000  0                        161.340  161.340  161.340  161.340  161.340  161.340  161.340  161.340  18.972
31.000  0                        160.340  160.340  160.340  160.340  160.340  160.340  160.340  160.340  18.855
32.000  0                        159.340  159.340  159.340  159.340  159.340  159.340  159.340  159.340  18.737
33.000  0                        158.340  158.340  158.340  158.340  158.340  158.340  158.340  158.340  18.619
0.500   0.000/2.834/5.669/8.504  165.328  162.494  159.659  156.824  165.328  162.494  159.659  156.824  19.441
9.100   2.834/5.669/8.504/0.000  162.398  159.563  156.728  165.232  162.398  159.563  156.728  165.232  19.097
17.700  5.669/8.504/0.000/2.834  159.467  156.632  165.136  162.302  159.467  156.632  165.136  162.302  18.752
26.300  8.504/0.000/2.834/5.669  156.536  165.040  162.206  159.371  156.536  165.040  162.206  159.371  18.407
======  =======================  =======  =======  =======  =======  =======  =======  =======  =======  ==========

At a common phase the channels' latencies are equal, and the latency is 18
core cycles plus the ADC clock's phase within one core cycle, as the plan
derives it (Genesee-TFB plan, Latency): it falls by 1 ns a nanosecond of
phase and rises by one core cycle where the synchronizer catches the write
pointer one cycle later. With skewed lanes every kick still leaves on the
same ``dac_clkN`` edge, so each channel's latency exceeds the latest
lane's by as much as its ADC clock is earlier, and the earliest lane's is
the longest.

Not covered
-----------

- The simulations have no cell or wire delays, so the latencies are those
  at the core flops. The pads and the clock trees add about half a core
  cycle at the pins by the plan's estimate, which was not measured here.
- The netlists simulated are the sign-off runs' exports of the layouts, not
  the flow's ``final.v`` files that the hand-off carries; the two differ as
  files (the export leaves out the cells without signal pins).
- The skewed lanes are four points, not a sweep, and no skew beyond one
  core cycle was tried, since the board keeps the ADC clocks within one
  core cycle of one another.
- The RTL run is one run from a zero start, as the sign-off's own RTL run
  is.
