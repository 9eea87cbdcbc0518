Latency from ADC pin to DAC pin on the released layout
======================================================

Run ``latency-2`` measured the latency in simulations without cell or wire
delays, so its figures hold at the core flops, and the pads and clock trees
were left at the plan's estimate of half a core cycle, unmeasured. Run ``latency-3`` adds the delays of the extracted chip at both
corners. ``scripts/latency_pins.tcl`` times the flat chip on the sign-off's
extraction, one corner a session, and ``scripts/latency_table.py`` adds its
delays to the simulated cycles of every lane.

The run is ``make latency`` of ``scripts/latency.mk`` on the build of
release 1.0's clean ``make signoff`` (layout ``chip-route-22``, sign-off runs
``chip-signoff-10`` and ``channel-signoff-7``), with ``LATENCY_SIGNOFF``
naming that build's sign-off folder. The checkout was ``aefe56b`` with the
scripts of this record's commit, and the RTL, testbench and constraints are
those of the release. The Makefile did not include ``scripts/latency.mk``
yet, so the targets ran from a copy of it that does, with make -j2 under a
four-CPU affinity, in about 8 minutes::

    make -j2 latency LATENCY_SIGNOFF=RELEASE_BUILD/signoff LATENCY=OUT/latency
    make -f scripts/latency.mk check-latency-fails LATENCY_SIGNOFF=RELEASE_BUILD/signoff LATENCY=OUT/latency

How the delays add up
---------------------

The bench's latency is 18 core cycles plus d at the flops, d being the wait
from the buffer write to the next ``core_clk`` edge. On the chip a word is
seen in ``core_clk`` at the first edge that its write pointer bit reaches a
setup time ahead at the first synchronizer stage, and every lane is read in
the slot of the latest word. The latency at the pins is therefore the
bench's, plus the latest crossing over the lanes and pointer bits (ADC clock
pin to the synchronizer's data pin, plus setup, less ``core_clk`` at the
synchronizer), plus the lane's own ``dac_clkN`` fall at the pin from the
``core_clk`` pin (insertion at the toggle flop, the flop and the output pad).
The capture flops' clock and data delays and the DAC data delays only decide
which byte an edge carries, and their window slacks are checked instead. The
derivation is in Genesee-TFB integration, Latency.

The crossing of lane 2's pointer bit 3 is the latest at both corners, and
lane 0's DAC clock the latest to its pin (``latency_pins_*.rpt``; early/late
in ns)::

    slow: crossing 2 bit 3 pointer clock   1.106/  1.264 sync data   2.108/  2.419 sync clock   3.024/  3.408 setup  0.355 hold -0.247 shift  -1.053/ -0.250
    slow: launch 0 toggle clock   3.364/  3.787 dac_clk0 fall at the pin   7.722/  8.637 data clocks   3.353 to   3.787 data at the pins   7.720 to   9.227
    fast: crossing 2 bit 3 pointer clock   0.450/  0.520 sync data   0.868/  0.998 sync clock   1.321/  1.504 setup  0.135 hold -0.098 shift  -0.537/ -0.188
    fast: launch 0 toggle clock   1.502/  1.709 dac_clk0 fall at the pin   3.139/  3.537 data clocks   1.498 to   1.709 data at the pins   3.135 to   3.992

and the table closes with::

    PASS latency run: 46 points, every run BENCH PASS, the netlists' latencies equal the RTL's; ADC pin to DAC pin at most 20.427 core cycles at the bench's phases and 20.986 at any phase with lanes up to a core cycle apart, limit 24

The five simulations printed the latencies of ``latency-2`` to the
picosecond. The window slacks that the table checks equal those of the lane
table of ``handoff-2`` (least 1.610 ns ADC hold, lane 1, and 0.096 ns DAC
setup, lane 2, both at slow). The ``core_clk`` arrivals at the toggle flops
are those of the flat clock check of ``chip-checks-15`` less the board
driver's 0.152 ns (slow, late), since this run counts from the pad cell.
``check-latency-fails`` saw the table fail on a netlist latency 1 ps off the
RTL's, on a log without ``BENCH PASS`` and on a missing fast delay report.
Probes outside the make targets also saw it fail on an unparsed figure, a
failed session and a session without its SPEF.

Figures
-------

Core cycles of 8.5034 ns, the worst lane of each corner. The any-phase
figures are 19 (20 with lanes a core cycle apart) plus the late delays.

.. list-table::
   :header-rows: 1

   * - figure
     - ``latency-2``
     - ``latency-3``, slow
     - ``latency-3``, fast
   * - pads and trees
     - about 0.5, estimated
     - 0.771 to 0.986
     - 0.296 to 0.394
   * - ADC clocks in phase, at the bench's phases
     - 18.000 to 18.972 at the flops
     - 18.771 to 19.959
     - 18.296 to 19.366
   * - ADC clocks in phase, any phase
     - not given
     - 19.986
     - 19.394
   * - lanes up to one core cycle apart, at the bench's four points
     - 19.441 at the flops
     - 20.427
     - 19.835
   * - lanes up to one core cycle apart, any phase
     - not given
     - 20.986
     - 20.394

The pads and trees add about twice the plan's estimate at slow, most of it
in the toggle flop and output pad into 10 pF (4.36 to 5.04 ns). Every figure
stays within 24 core cycles, and no change follows.

Not covered
-----------

- The any-phase figures are derived from the bench's check that the latest
  lane's latency is 18 core cycles plus d, held at 46 points, and from the
  rule that every lane is read in the latest lane's slot. Lane skew was
  simulated at four points only.
- The simulations have no metastability. A pointer bit inside the
  synchronizer's setup and hold window is covered by the setup time in the
  late figure and by the alignment's guard cycle, by reasoning only. The
  setup and hold are those of the cell's timing arcs.
- Clock uncertainty and jitter are not added.
- The late figure takes the late arrivals of the added delays and the early
  ones of the subtracted, with no credit for the ``core_clk`` path that the
  synchronizer and the toggle flop share, so it is high by the 5% derate on
  that path. The early figure is low by as much.
- The bench counts cycles of 8.504 ns, the delays are divided by 8.5034 ns.
- The nets between the ports and the pad cells carry no parasitics, so
  the board's side of each pin is not in the figures.
