Genesee-TFB integration
=======================

Genesee-TFB is a four-channel bunch-by-bunch transverse feedback processor in
IHP SG13G2. The chip ``tfb_chip`` holds four copies of the channel partition
``tfb_channel`` (``u_ch0`` to ``u_ch3``) and the shared top logic inside a
ring of 125 bond pads. Each channel takes one ADC word per bunch on its lane
of the west edge and returns one kick per bunch on its lane of the east edge,
and ``core_clk`` runs at 117.6 MHz. Pins, packets and registers are specified
in Genesee-TFB interface, and the design in Genesee-TFB plan.

Release 1.0 of the chip and its partition is signed off. The figures here
come from release 1.0, the clean ``make signoff`` of commit ``6379abb``:
layout run ``chip-route-22``, its whole sign-off run ``chip-signoff-10``,
the project's own checks ``chip-checks-15``, the partition's sign-off run
``channel-signoff-7``, and the hand-off run ``handoff-2`` and latency runs
``latency-2`` and ``latency-3`` made on them. Each table names its run.
Release 1.1 adds lane error counts and repairs the receive lanes' recovery,
on a new layout of the chip. It is not signed off: its build by the
committed flow from an empty build folder fails the chip's sign-off. It is
described at the end of this manual, and no figure of this manual comes
from it.

Supplies and pad ring
---------------------

The core and the pad ring have separate supplies. The core supply feeds a
core ring and mesh from pads on all four edges (Genesee-TFB plan, Power
grid). The plan gives no order in which the two supplies must come up.

.. list-table:: Supply pads (run ``chip-route-22``, voltages of the corners of ``chip-signoff-10``)
   :header-rows: 1

   * - net
     - use
     - pad cell
     - west
     - east
     - north
     - south
     - slow, typical, fast
   * - ``VDD``
     - core supply
     - ``sg13g2_IOPadVdd``
     - 2
     - 2
     - 2
     - 4
     - 1.08, 1.20, 1.32 V
   * - ``VSS``
     - core ground
     - ``sg13g2_IOPadVss``
     - 2
     - 2
     - 2
     - 4
     - 0 V
   * - ``IOVDD``
     - pad ring supply
     - ``sg13g2_IOPadIOVdd``
     - 2
     - 2
     - 1
     - 2
     - 3.0, 3.3, 3.6 V
   * - ``IOVSS``
     - pad ring ground
     - ``sg13g2_IOPadIOVss``
     - 2
     - 2
     - 1
     - 2
     - 0 V

.. list-table:: Pad ring (run ``chip-route-22``)
   :header-rows: 1

   * - item
     - value
   * - die
     - 2692 by 4250 um, core 1991.52 by 3545.64 um
   * - bond pads
     - 125, each 70 by 70 um, centred 105 um inside the die edge
   * - pad sites
     - 82 um
   * - signal pads
     - 36 west, 36 east, 19 north, none south
   * - supply pads
     - 8 west, 8 east, 6 north, 12 south
   * - pad cells
     - ``sg13g2_IOPadIn`` (48 inputs), ``sg13g2_IOPadOut16mA`` (43
       outputs), the four supply pads, ``sg13g2_Corner`` at the corners
   * - seal ring
     - the kit's, drawn into the stream with the density fill

The pin list of the hand-off (``pins.csv``) gives every bond pad's centre,
supply pads included.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - figure
     - value
     - run
   * - power in the workload testbench run, four partitions included
     - 188.3 mW, of which 63.0 mW in the pads
     - ``chip-signoff-10``
   * - static IR drop, top (limit 2%)
     - 0.61% (7.27 mV)
     - ``chip-signoff-10``
   * - static IR drop, partition (limit 1%)
     - 0.14% (1.71 mV)
     - ``channel-signoff-7``

Power-up and reset
------------------

Every reset, its effect and its minimum length are those of the plan
(Genesee-TFB plan, Resets). The lengths count cycles of a running clock, so
the clock named must run while the reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - raised by
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - pin, low
     - every domain; SRAM contents become undefined
     - nothing
     - 4 ``host_clk`` cycles (160 ns)
   * - ``lane_reset`` N
     - ``CONTROL`` bit N
     - lane N, both clock sides
     - other lanes, the schedule
     - 4 ``adc_clkN`` cycles
   * - ``partition_reset`` N
     - ``CONTROL`` bit 8 + N
     - partition N's pipeline, registers and turn count
     - SRAM contents, other partitions
     - 4 ``core_clk`` cycles
   * - break
     - ``host_rx_frame`` high
     - packet decoder, both halves of both host FIFOs
     - register map
     - 128 ``host_clk`` cycles

``rst_n`` is asserted asynchronously and released through a synchronizer in
each clock domain. The power-up sequence is:

1. Bring up the supplies with ``rst_n``, ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk``, ``host_clk`` and the four ADC clocks, and hold
   ``rst_n`` low for at least 160 ns with the clocks running.
3. Release ``rst_n``. The bunch schedule then aligns to the receive lanes.
   Until it has, ``slot_valid`` is low, every kick is zero and the DAC
   clocks hold their level. ``STATUS.aligned`` (bit 12) is set at the end.
4. The SRAM contents are undefined after ``rst_n``, so load the history
   flags, coefficients, estimator words and excitation table, and the
   channel registers, before setting ``CH_CONTROL.enable`` of each channel.
   A channel warms up until the fifth bunch-0 slot after its enable rises,
   and ``CH_STATUS.running`` is then set.

A host frame whose first cycle is sampled before ``rst_n`` rises may be
taken or ignored, and one sampled more than three ``host_clk`` cycles before
is ignored, so the host starts its first request after the release. In the four-state reset simulation of
``chip-checks-15`` (RTL, four lanes delivering words), ``slot_valid`` rose
6,133 core cycles after a 160 ns ``rst_n``.

While any logic behind a port is in reset, that port accepts no transfer. A
lane in reset is not ready, and its channel sends zero kicks on a running
``dac_clkN``. A request to a partition in reset is answered with status
``0x02``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - frequency
     - rule at the pins
   * - ``core_clk``
     - north, input
     - 117.6 MHz (8.5034 ns); 25 MHz (40 ns) in scan shift
     - four times the bunch clock; the constraints allow 0.25 ns of
       uncertainty for setup and 0.05 ns for hold
   * - ``adc_clk0`` .. ``adc_clk3``
     - west, inputs
     - 29.4 MHz (34.0136 ns), data on both edges
     - forwarded by ADC N with its data; any phase against ``core_clk``;
       the four ADC clocks within one core cycle (8.5034 ns) of one another
   * - ``dac_clk0`` .. ``dac_clk3``
     - east, outputs
     - 29.4 MHz, ``core_clk`` divided by four
     - all four in phase; data changes midway between their edges
   * - ``host_clk``
     - north, input
     - 25 MHz (40 ns)
     - asynchronous to every other clock

The ADC clocks come from the ring's RF but their phase is unknown, so the
receive lanes cross into ``core_clk`` through elastic buffers. The
constraints place each ADC clock's falling edge half a period after its
rising edge. Because every lane is read in the same slot, the latency is
equal on all channels when their ADC clocks are in phase, and a lane that is
up to one core cycle earlier than the latest waits for it.

Each DAC clock is the output of a toggle flop clocked by ``core_clk``. It
toggles in every scheduled slot, whatever the partition's state. While the
schedule is not running (after reset and during an alignment) each DAC
clock holds its level and its data pins are zero.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
     - run
   * - ``core_clk`` insertion from the pad, every sink, flat
     - 6.0 ns
     - 3.339 to 3.939 ns
     - 1.402 to 1.789 ns
     - ``chip-checks-15``
   * - ``core_clk`` skew over every sink, flat
     - 0.7 ns
     - 0.600 ns
     - 0.387 ns
     - ``chip-checks-15``

Latency
-------

The latency of a channel runs from the ``adc_clkN`` falling edge at the pin
that captures a word's high byte to the ``dac_clkN`` falling edge at the pin
that captures the kick's high byte. The limit is 24 core cycles for any ADC
clock phase, and the kicks of one bunch leave all four lanes on the same
``dac_clkN`` edge.

The testbench measures the latency without cell or wire delays, on the RTL
and on both final netlists. There the latest lane's word reaches the DAC
pins 18 core cycles plus d after its falling edge, where d is the wait from
the buffer write to the next ``core_clk`` edge (more than zero, at most one
core cycle). A lane that is up to one core cycle earlier than the latest
waits for it. On the chip a word is seen in ``core_clk`` at the first edge
that its write pointer bit reaches a setup time ahead, and the kick leaves
when the ``dac_clkN`` toggle flop's output reaches its pin. Two delays of the
extracted chip are therefore added to the simulated latency at every phase:

.. list-table:: Delays added at the pins
   :header-rows: 1

   * - term
     - made of
   * - receive
     - ``adc_clkN`` pin to the data pin of the first synchronizer stage,
       through the write pointer flop, plus that stage's setup time, less
       the ``core_clk`` insertion at that stage. Every lane is read in the
       slot of the latest word, so the latest pointer bit of the latest lane
       counts for all four.
   * - transmit
     - ``core_clk`` insertion at the lane's toggle flop, then the toggle
       flop and the output pad into 10 pF to the ``dac_clkN`` pin (falling
       edge).

The ``core_clk`` insertion thus enters twice, added at the toggle flop and
subtracted at the synchronizer, and the receive term is negative because
that insertion (3.01 to 3.51 ns at slow) is longer than the path from the
ADC clock pin. Every delay counts from the clock's edge at its pad cell, so
the board driver's delay that the clock figures above include (0.11 to
0.15 ns at slow) is left out. The delays from the ADC pins to the capture flops (clock and
data) and from ``core_clk`` to the DAC data pins are not added. They decide
which byte an edge carries, not when the word moves on, and they hold while
the window margins of the lane table are met, which the latency table checks
again. The early figure takes the early arrivals of the added delays, the late
arrivals of the subtracted ones, and the synchronizer's hold time in place of
its setup time. The late figure takes the reverse. Both include 5% OCV.

.. list-table:: Latency at the pins (run ``latency-3``, on the extraction of ``chip-signoff-10``; delays in ns, early/late; latencies in core cycles of 8.5034 ns)
   :header-rows: 1

   * - lane
     - corner
     - receive
     - transmit
     - at the testbench's phases, ADC clocks in phase
     - any phase, ADC clocks in phase
     - any phase, lanes up to one core cycle apart
   * - 0
     - slow_1p08V_125C
     - -1.322/-0.529
     - 7.722/8.637
     - 18.784 to 19.959
     - 19.986
     - 20.986
   * - 0
     - fast_1p32V_m40C
     - -0.667/-0.314
     - 3.139/3.537
     - 18.306 to 19.366
     - 19.394
     - 20.394
   * - 1
     - slow_1p08V_125C
     - -1.182/-0.369
     - 7.606/8.503
     - 18.771 to 19.943
     - 19.971
     - 20.971
   * - 1
     - fast_1p32V_m40C
     - -0.630/-0.275
     - 3.083/3.472
     - 18.300 to 19.359
     - 19.386
     - 20.386
   * - 2
     - slow_1p08V_125C
     - -1.053/-0.250
     - 7.649/8.539
     - 18.776 to 19.947
     - 19.975
     - 20.975
   * - 2
     - fast_1p32V_m40C
     - -0.537/-0.188
     - 3.054/3.433
     - 18.296 to 19.354
     - 19.382
     - 20.382
   * - 3
     - slow_1p08V_125C
     - -1.187/-0.385
     - 7.667/8.557
     - 18.778 to 19.949
     - 19.977
     - 20.977
   * - 3
     - fast_1p32V_m40C
     - -0.602/-0.250
     - 3.061/3.440
     - 18.297 to 19.355
     - 19.382
     - 20.382

The receive column is the lane's own, while the latencies take the latest
lane's (lane 2). The pads and trees add 0.77 to 0.99 core cycles at slow and
0.30 to 0.39 at fast, more than the half cycle of the plan's estimate, most
of it in the toggle flop and output pad into 10 pF (4.36 to 5.04 ns at
slow). The longest latency is 20.986 core cycles, lane 0 at slow with the
lanes a core cycle apart, against 24. With the ADC clocks in phase the four
channels leave on one ``dac_clkN`` edge and differ at the pins only by their
transmit delays, at most 0.134 ns at slow.

The testbench checks at each of its 46 points that the latest lane's
latency is exactly 18 core cycles plus d, so the figures for any phase are
19 core cycles (20 with lanes up to one core cycle apart) plus the late
delays. They are derived, not simulated at every phase. The simulations of
``latency-3`` printed the latencies of ``latency-2`` to the picosecond, with
the testbench's core period of 8.504 ns (8.5034 ns rounded to an even
picosecond). A pointer bit that lands inside the synchronizer's setup and hold
window may be seen one edge later, which the setup time in the late figure
and the alignment's guard cycle cover, and no simulation shows it. Clock
uncertainty and jitter are not added. The late figure takes no credit for
the ``core_clk`` path that the synchronizer and the toggle flop share, so it
is high by the derate on that path.

Timing at the pins
------------------

The constraints hold each pin to the budgets below, as the pin list gives
them. For an input, data may change from the minimum to the maximum delay
after the clock edge. For an output, the data is valid from the maximum
delay before the clock edge until minus the minimum delay after it.

.. list-table:: Budgets
   :header-rows: 1

   * - pins
     - mode
     - clock and edges
     - budget (ns)
   * - ``adc_dataN[7:0]``
     - func
     - ``adc_clkN``, rising (low byte) and falling (high byte)
     - input delay 3.0 to 14.0068, so stable 3.0 either side of each edge
   * - ``dac_dataN[7:0]``
     - func
     - ``dac_clkN``, rising (low byte) and falling (high byte)
     - output delay -7.0 to 7.0, so stable 7.0 either side of each edge
   * - ``host_rx_frame``, ``host_rxd[1:0]``
     - func
     - ``host_clk``, rising
     - input delay 0 to 18.0
   * - ``host_tx_frame``, ``host_txd[1:0]``
     - func
     - ``host_clk``, rising
     - output delay 0 to 16.0
   * - ``rst_n``
     - func
     - none (asynchronous)
     - at most 8.5034 from the pin, no hold check
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - func
     - none
     - held low
   * - ``scan_out[3:0]``
     - func
     - none
     - low while ``test_mode`` is low
   * - every input but ``core_clk`` and ``adc_data*``
     - shift
     - ``core_clk``, rising
     - input delay 0 to 10.0
   * - ``adc_data*``
     - shift
     - none
     - at most 10.0 from the pin, no hold check; not used in shift
   * - every output
     - shift
     - ``core_clk``, rising
     - output delay 0 to 10.0

.. list-table:: Margins at the pins (ns; run ``handoff-2``, on the extraction of ``chip-signoff-10``)
   :header-rows: 1

   * - pins
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``adc_data*``
     - func
     - 2.775
     - 1.610
     - 2.760
     - 2.413
   * - ``dac_data*``
     - func
     - 0.096
     - 0.419
     - 0.581
     - 0.812
   * - ``host_rx*``
     - func
     - 15.853
     - 3.843
     - 19.288
     - 1.660
   * - ``host_tx*``
     - func
     - 15.091
     - 7.115
     - 20.064
     - 2.796
   * - ``rst_n``
     - func
     - 1.398
     - not checked
     - 5.636
     - not checked
   * - ``scan_in*``
     - shift
     - 11.044
     - 1.452
     - 10.273
     - 0.326
   * - ``scan_out*``
     - shift
     - 1.049
     - 27.276
     - 6.077
     - 22.820

Each margin is the worst over the group's pins, flat with the partitions,
with clock uncertainty and 5% OCV taken off. The ``rst_n`` figure is the
worst path from the pin, which ends at the test bypass input of a reset
synchronizer that case analysis holds off in ``func``, so it is lower than
the margin of any flop's reset pin (2.502 ns at slow on ``chip-route-20``;
not measured on ``chip-route-22``). The sign-off's own output items in
``chip-signoff-10``, which read the partitions through their timing views,
came out 0.006 to 0.018 ns above these flat figures on the same pins.

Lane table
~~~~~~~~~~

The lane table times the flat chip, partitions included, on the extraction
of ``chip-signoff-10`` (run ``handoff-2``). Margins are the timer's slack
against the windows above, with clock uncertainty and 5% OCV taken off. The
ADC spread is the range of data arrival less clock arrival over the 16
capture flops of a lane (limit 0.6 ns). The DAC pin skew is the range of
data arrival less ``dac_clkN`` arrival at the pins, over the 8 data pins and
both clock edges, and the DAC margins are those to the 7.0 ns window.

.. list-table:: Lane timing (ns; run ``handoff-2`` on ``chip-route-22``)
   :header-rows: 1

   * - lane
     - corner
     - ADC setup margin (ns)
     - ADC hold margin (ns)
     - ADC spread (ns)
     - DAC pin skew (ns)
     - DAC setup margin (ns)
     - DAC hold margin (ns)
   * - 0
     - slow_1p08V_125C
     - 2.838
     - 1.768
     - 0.130
     - -0.348 to 0.590
     - 0.152
     - 0.545
   * - 0
     - fast_1p32V_m40C
     - 2.773
     - 2.470
     - 0.070
     - -0.359 to 0.454
     - 0.599
     - 0.854
   * - 1
     - slow_1p08V_125C
     - 2.775
     - 1.610
     - 0.308
     - -0.447 to 0.530
     - 0.227
     - 0.419
   * - 1
     - fast_1p32V_m40C
     - 2.760
     - 2.413
     - 0.124
     - -0.391 to 0.441
     - 0.621
     - 0.812
   * - 2
     - slow_1p08V_125C
     - 2.944
     - 1.628
     - 0.144
     - -0.422 to 0.662
     - 0.096
     - 0.484
   * - 2
     - fast_1p32V_m40C
     - 2.822
     - 2.420
     - 0.065
     - -0.380 to 0.483
     - 0.581
     - 0.839
   * - 3
     - slow_1p08V_125C
     - 2.826
     - 1.641
     - 0.216
     - -0.419 to 0.482
     - 0.276
     - 0.488
   * - 3
     - fast_1p32V_m40C
     - 2.784
     - 2.417
     - 0.094
     - -0.380 to 0.431
     - 0.633
     - 0.840

Every lane meets its limits at both corners. The least margin is the DAC
setup margin of lane 2 at slow, 0.096 ns, and the widest ADC spread is lane
1's at slow, 0.308 ns. The own checks' lane table of ``chip-checks-15``,
made on the same extraction, gave the same figures.

Loads and drive
---------------

Every output pin (``dac_clkN``, ``dac_dataN``, ``host_tx*``, ``scan_out``)
is an ``sg13g2_IOPadOut16mA`` and is timed into 10 pF in both modes, so the
DAC and host margins above include the pad driving that load. The 10 pF
load is above the pad's own capacitance limit, so the sign-off holds each of
these pad pins to the range of the pad's delay tables instead (15 pF), and
does not judge their slew. Every input is timed as driven by the output of
an ``sg13g2_buf_8`` cell.

.. list-table:: Load figures (run ``chip-signoff-10``)
   :header-rows: 1

   * - figure
     - value
   * - load on every output pad pin, every corner and mode
     - 10,000 fF against 15,000 fF
   * - slew at the output pad pins
     - not judged

Scan access
-----------

Scan flops replace every flop, and there are four chip chains (Genesee-TFB
plan, Test). Chain N runs from ``scan_in[N]`` through a quarter of the top's
flops, a lockup latch, partition N's own chain and another lockup latch, to
``scan_out[N]``. In the top's segment the falling-edge flops come first, and
a lockup latch sits at every change of clock tree.

In shift, ``test_mode`` and ``scan_en`` are held high and ``core_clk`` runs
at 25 MHz. A static test clock mux behind each ``adc_clkN`` and ``host_clk``
then selects the ``core_clk`` pad, so those clock pins are not used. The
reset synchronizers, the ``lane_reset`` bits and the partition reset
sequencer are bypassed, and ``rst_n`` alone drives every asynchronous reset,
so it must be held high while the chains shift. ``scan_out`` is low while
``test_mode`` is low. A capture cycle, with ``scan_en`` low in test mode, is
not a timed mode, so only shift is timed.

.. list-table:: Chains (run ``chip-checks-15``, scan shift simulation of the final netlists of ``chip-signoff-10``)
   :header-rows: 1

   * - chain
     - in
     - out
     - scan flops
     - of them in the partition
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,617
     - 1,817
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,617
     - 1,817
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,617
     - 1,817
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,616
     - 1,817

The simulation in ``chip-checks-15`` shifted 3,129 cycles of 40 ns, forcing
``scan_in`` at 0 ns, strobing ``scan_out`` at 5 ns and holding ``core_clk``
high from 10 to 30 ns of each cycle, with ``test_mode``, ``scan_en`` and
``rst_n`` high. Every chain shifted exactly.

Host link
---------

The host link is a two-bit serial link in each direction on ``host_clk``,
sampled and launched on its rising edge. Its packets are given in
Genesee-TFB interface, Host link. The rules that the host must keep are:

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - bit order
     - most significant first, ``host_rxd[1]`` and ``host_txd[1]`` carry the
       more significant bit of each pair
   * - frames
     - sent while the frame signal is high, separated by at least one cycle
       with it low; a request may start in the first cycle after the frame
       returns low
   * - request length
     - read 12 cycles, write 44 cycles; a frame of 45 to 127 cycles is a
       malformed request
   * - response
     - exactly one per request, in request order, 36 cycles; a write is
       answered once it has landed
   * - unanswered requests
     - at most four, counted as the interface manual's Host link section
       says
   * - a fifth request
     - dropped without a response, and ``request_overflow`` is set
   * - break
     - ``host_rx_frame`` high for 128 cycles or more; discards the requests
       not yet answered and keeps the register map
   * - around ``rst_n``
     - a frame whose first cycle is sampled before ``rst_n`` rises may be
       taken or ignored, and one sampled more than three cycles before is
       ignored, so the first request starts after the release; ``rst_n``
       ends a response in progress at once

Hand-off files
--------------

``make handoff HANDOFF_RUN=chip-route-22`` writes these files into
``build/handoff`` from the build folder as it stands, after ``make
signoff``, with ``manifest.txt`` giving each file's size and SHA-256, the
run and the checkout. Run ``handoff-2`` made them at commit ``6b56e50`` from
the build of the release's clean ``make signoff``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``tfb_chip.gds``
     - the chip's stream, with the partitions' layouts, seal ring and fill
     - ``chip-route-22``, the stream that ``chip-signoff-10`` checked
   * - ``tfb_chip.v``, ``tfb_chip.spef``
     - the chip's final netlist and the flow's nominal extraction
     - ``chip-route-22``
   * - ``tfb_chip.lef``
     - the chip's abstract: bond pads as pins on TopMetal2, every metal
       layer obstructed over the pad ring and core
     - ``handoff-2``, from the final database of ``chip-route-22``
   * - ``tfb_channel.gds``, ``tfb_channel.v``, ``tfb_channel.spef``
     - the partition's stream, final netlist and nominal extraction
     - the same ``make signoff``, signed off in ``channel-signoff-7``
   * - ``tfb_channel.lef``
     - the partition's abstract
     - the same ``make signoff``
   * - ``tfb_channel_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's timing views at the three corners, each written in a
       session of its own
     - the same ``make signoff``
   * - ``tfb_chip.func.sdc``, ``tfb_chip.shift.sdc``,
       ``tfb_channel.func.sdc``, ``tfb_channel.shift.sdc``
     - each level's constraints in each mode, as the timer reads them on the
       final database
     - ``handoff-2``
   * - ``pins.csv``
     - every bond pad with its pin, direction, pad cell, edge, centre, load,
       and for each mode the kind of budget, clock, edges, period, delays
       and constant value
     - ``handoff-2``
   * - ``lane_table.rst``, ``lane_table.txt``
     - the lane table above and its verdict
     - ``handoff-2``, on the extraction of ``chip-signoff-10``
   * - ``pin_margins.rst``, ``pin_margins.txt``
     - the margins at the pins above and their verdict
     - ``handoff-2``, on the extraction of ``chip-signoff-10``

The SPEF files are the flow's nominal extraction, while the sign-off
extracts its own and scales capacitance by 1.12 at slow and 0.88 at fast.
The chip's netlist holds the bond pads, corners and pad fillers, which have
no Liberty view. The written constraints carry no comments, and the reasons
of the timing exceptions stand in the project's constraint files.

``make check-handoff`` reads each view back into the tool that would use it:
both streams in KLayout (the chip's four partition instances compared with
the partition's own stream), both abstracts and the three timing views in
OpenROAD, the netlists, SPEF and constraints in six OpenSTA sessions at the
slow corner, and the pin list against the chip's netlist and abstract. It
also checks every file against the manifest. In ``handoff-2`` it gave
``PASS`` on all 17 views and the manifest, and the streams and the
partition's views had the SHA-256 that ``chip-signoff-10`` recorded for its
inputs. The read-back reports slack but does not judge it, times only
the slow corner on the nominal SPEF, and runs no DRC or LVS on the streams,
which the sign-off runs did.

.. list-table:: Pin list columns
   :header-rows: 1

   * - column
     - meaning
   * - ``pin``, ``direction``
     - the chip pin, or the supply net for a supply pad (``power``,
       ``ground``)
   * - ``pad_cell``, ``pad``
     - the pad cell and its instance
   * - ``edge``, ``x_um``, ``y_um``
     - the die edge and the bond pad's centre from the die's lower left
       corner
   * - ``load_pf``
     - the load that the constraints put on an output
   * - ``MODE_kind``
     - ``clock``, ``generated_clock``, ``input_delay``, ``output_delay``,
       ``max_delay`` (asynchronous, no hold check) or ``untimed``
   * - ``MODE_clock``, ``MODE_edges``, ``MODE_period_ns``
     - the clock of the budget, the edges that it is checked at, and that
       clock's period
   * - ``MODE_min_ns``, ``MODE_max_ns``
     - the budget's delays
   * - ``MODE_case``
     - the constant that the mode holds the pin at

Limits of the sign-off
----------------------

Nothing is open: ``chip-signoff-10`` and ``channel-signoff-7`` gave
``SIGNOFF PASS``, every own check of ``chip-checks-15`` passed, and
signoff/pending is empty.

The sign-off command passed these items with parts left out, which the chip
integration should know (notes of ``chip-signoff-10``):

- the slew at the 43 board-facing output pad pins is not judged, and their
  load is held to the range of the pads' delay tables;
- the static IR drop leaves out the pads' own current, and ``IOVDD`` and
  ``IOVSS`` are not analysed;
- antennas are not checked at the inputs of ``tfb_channel``,
  ``sg13g2_IOPadOut16mA`` and ``bondpad_70x70``, whose LEF gives no gate
  area;
- DRC and LVS of the chip take the kit's cells, the SRAMs, the pads and the
  partition as black boxes, the partition being checked in its own run, and
  DRC does not count 1,554 markers inside black boxes where a bond pad
  meets its I/O cell (Pad.fR rules);
- equivalence compares the netlist with ``scan_en``, ``test_mode`` and the
  partitions' scan inputs at 0, and not at ``scan_out``; 30 of its 11,050
  compare points (response FIFO read data) rest on 20,000 random cycles
  rather than a proof;
- power comes from activity without cell delays, so glitch power is left
  out, and each partition counts with the 23.7 mW of its own run;
- the top is timed with each partition's Liberty view, not flat, which the
  project's own flat check covers;
- the multicycle hold path from ``core_clk`` to the DAC clocks rests on a
  testbench assertion, not a proof.

Release 1.1
-----------

Release 1.1 adds the read-only top register ``LANE_ERRORS`` (``0x09``) with a
saturating 16-bit count of bad words for each lane, and ``COMMAND`` bit 3
``clear_counts`` (Genesee-TFB interface, Lane error counts). It also changes
how a receive lane recovers (Genesee-TFB plan, Bunch schedule). A ready lane
drops its ready at the first word that is missing at its read and rejoins at
its next turn marker, so a lost ADC clock edge or a short pause costs the
channel the rest of that turn instead of every later sample, and a stopped
ADC clock counts one bad word. The alignment measures a lane whose measured
turn holds a marker fault or a parity error, and takes only markers of good
parity. Nothing else changes at the pins: the pad ring, pin list, clocks,
budgets at the pins and the reset sequence are those of 1.0. A host that
reads ``0x09`` on a 1.0 chip gets status ``0x01``.

The chip is laid out again from the patched RTL, and the partition is built
anew from the RTL of 1.0, both by the flow of this release (Genesee-TFB
plan, Release 1.1). The top's stream, netlist, parasitics, lane table and
pin margins are therefore new, and the partition's layout and views are
rebuilt too. The committed flow's build from an empty build folder (run
``clean-build-8``, commit ``00babbe``) passes the partition's sign-off
(runs ``channel-signoff-16`` and ``channel-release-5``) and fails the
chip's (run ``chip-signoff-19``): a scan lockup latch on the ``host_clk``
tree has a clock pin slew of 2.37 ns at typical against 150 ps, a chain of
delay cells between the ``scan_in[1]`` pad and its chain breaks the slew
and capacitance limits, and the record of figures is that of an earlier
layout. No hand-off of that build was made. The next build from an empty
build folder (run ``clean-build-9``, commit ``8abd349``) passed the
partition again and did not reach the chip's GDS: its last repair stage
did not end and was stopped. The last chip layout of 1.1
that passes the whole sign-off and the project's own checks is that of
commit ``022f1c9`` (run ``chip-route-25`` with its repair and clock stages,
``chip-repair-4``; runs ``chip-signoff-18``, ``chip-checks-19`` and hand-off
run ``handoff-4``), made on one build with earlier stages kept by hand, and
not by the committed flow. So 1.1 is not signed off (README, Status), and
until it is, the figures and files of this manual are those of 1.0.
