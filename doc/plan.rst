Genesee-TFB plan
================

Genesee-TFB is a four-channel bunch-by-bunch transverse feedback processor for
a ring of 512 bunch slots at 34 ns spacing. Each channel receives one 16-bit ADC
word per bunch and returns one 16-bit kick per bunch. The core clock
``core_clk`` runs at 117.6 MHz, four times the bunch clock, so every bunch owns
a slot of four core cycles. The chip is built in IHP SG13G2 as two levels: the
channel partition ``tfb_channel``, hardened once and placed four times as
``u_ch0`` to ``u_ch3``, and the chip top ``tfb_chip`` with the pad ring and the
shared logic. Pins, ports, packets and the register map are in the interface
manual.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - SRAMs
   * - partition
     - ``tfb_channel``
     - FIR across turns, identification correlator, LMS updater, output stage,
       host access path, CORDIC sweep
     - history, coefficient and estimator, each 512x64
   * - top
     - ``tfb_chip``
     - pads, receive and transmit lanes, bunch schedule, excitation oscillator,
       CORDIC, capture, host link, register map, reset synchronizers
     - excitation table 512x32, ADC capture and kick capture, each 512x64

The partition parameter ``TAPS`` (3 or 4) sets the number of FIR taps and LMS
product units. The memories keep their size for either value. The design uses
``TAPS`` = 3, the accepted value nearest the planned 16,000 cells of a
partition (run ``taps_choice``). SRAMs are
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
used only through the wrappers ``tfb_sram_512x64`` and ``tfb_sram_512x32``,
with BIST inputs tied off and ``A_DLY`` tied high. Every SRAM input is driven
by a register that has no asynchronous reset, so a reset never changes an SRAM
pin within a cycle.

The RTL is frozen at commit ``e924a8b``, the last change that the first full
layout called for (the CORDIC's request registers and the register map's
response select, record ``chip_place_2``). A later RTL change needs a reason
from a report, a review or a failing test, recorded in runs/.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``core_clk``
     - north pad
     - 8.5034 ns
     - all processing, both levels
   * - ``adc_clk0`` .. ``adc_clk3``
     - west pads
     - 34.0136 ns, both edges
     - capture flops and the write side of one receive buffer
   * - ``dac_clk0`` .. ``dac_clk3``
     - generated on the output pins, ``core_clk`` divided by four
     - 34.0136 ns, both edges
     - no internal sinks
   * - ``host_clk``
     - north pad
     - 40 ns
     - serial side of the host link

The ADC clocks come from the ring's RF with an unknown phase and ``host_clk``
is independent, so both are asynchronous to ``core_clk``. There are two modes.
In ``func``, ``test_mode`` and ``scan_en`` are low. In ``shift``, a static
test clock mux behind each ``adc_clkN`` and ``host_clk`` selects the
``core_clk`` pad, the reset synchronizers are bypassed, ``scan_en`` is high,
and every chain shifts at 25 MHz. In ``shift`` the ``lane_reset`` bits and the
partition reset sequencer are bypassed too, so ``rst_n`` alone drives every
asynchronous reset during shift. A capture cycle with ``scan_en`` low in test
mode is not a timed mode: the ADC pins' zero hold against the ``core_clk`` pin
would ask more delay of the capture paths than their 3.0 ns window leaves in
``func``.

Bunch schedule
--------------

The top holds one schedule counter, a slot phase (0 to 3) and a bunch index
(0 to 511), which runs in every cycle. Its registered copies are sent to every
lane and partition as ``slot_phase``, ``slot_bunch`` and ``slot_valid`` with
the slot timing of the interface manual, so no block counts its own divided
clock. The receive lanes read the words of bunch b in one cycle of the slot
before the slot in which the partitions receive them.

Alignment sets the schedule. It runs after ``rst_n`` is released and on the
``realign`` command:

1. ``slot_valid`` falls and stays low, and every lane drops its ready. Kicks
   are zero, no SRAM is written, and the ``dac_clkN`` flops hold their
   level. The last slot before ``slot_valid`` falls may already carry a zero
   kick and write nothing.
2. Every lane that is out of reset and delivers turn markers is measured,
   whatever its channel's enable. For one whole turn, from its marker to its
   next marker, the cycle in which each word becomes readable is recorded
   against the schedule counter, less four cycles for each bunch since the
   marker. Only a word with good parity counts as a marker, or as a word
   without one. A marker on any other word of the turn starts the lane's
   turn again from that word. A word without the marker where the next
   marker is due sends the lane back to wait for its next marker, while a
   word with a parity error there ends the turn by its count. A lane that
   has seen no marker three turns after the alignment started, whose turn is
   not complete six turns after it started, or whose lane reset is set
   during the measurement, is left out.
3. If no lane was measured, the measurement is repeated.
4. The schedule is moved so that every bunch is read one core cycle after the
   latest arrival of any measured lane, arrivals being compared modulo one
   turn. That cycle is the guard against a write pointer that resolves one
   cycle late in the synchronizer.
5. ``slot_valid`` rises for a bunch-0 slot, at least three slots after it fell.
   Every lane then waits for its own marker as below, so the measured lanes
   become ready at the first bunch-0 read.

A lane that was left out, that leaves its own reset, or that dropped its ready
stays not ready until its own turn marker. Its marker is the last word with
good parity and bit 14 set that became readable before the bunch-0 read and
since the lane began to wait. It then sets its read pointer so that the marker word is read in the running
schedule's bunch-0 slot, without moving the schedule. If the marker word would
not be readable one cycle before that slot's read (the alignment's guard
cycle; readable in the read's own cycle, the lane may join or go late), or the
buffer would hold more than seven words, the lane sets ``lane_late`` and stays
not ready until the next alignment, or until its own lane reset, after which
it waits for its own marker again. A lane forgets the markers seen before it
dropped its ready, before its lane reset ended, before an alignment ended,
and before eight core cycles without a write, so a lane whose ADC clock stops
and returns waits for a marker written after the return.

A ready lane gives ``sample_valid`` low and sets ``lane_error`` for a word that
is missing at its read, a parity error, or a turn marker found on any other
bunch than 0 or missing on bunch 0. Marker checks apply only to words with
good parity, so a parity error alone never drops ready. A missing word or a
marker error drops the lane's ready at that read, and the lane rejoins at its
next marker. A word is missing when its ADC clock has stopped or paused past
the word's read, or when an ADC clock edge was lost, since the read pointer
would then stay ahead of the writer. A stopped ADC clock therefore gives
exactly one missing-word error, after the words already written have been
read. A ``realign`` during an alignment restarts it.

A lost edge shows as a missing word only where the lane reads each word
within one ADC period of its arrival, as every lane of an alignment does
when the four ADC clocks are within one core cycle of one another. A lane
that joined alone with an older marker reads the next bunch's word after a
lost edge, and an added ADC clock edge shifts any lane so. Such a lane stays
ready until the marker check drops it, at most one turn later, and each
slip counts one lane error.

Receive lane
------------

Lane N captures ``adc_dataN`` on each edge of ``adc_clkN`` into 16 flops beside
the pads, the low byte on the rising edge and the high byte on the falling
edge. The assembled word is written into an 8-entry buffer on the following
rising edge. The write pointer crosses to ``core_clk`` in Gray code through a
two-flop synchronizer behind ``tfb_sync``. The input pad's fall delay exceeds
its rise delay, so the rising-edge group's clock leaf has a delay cell that
keeps the 16 capture points within 0.6 ns of one another at both corners.

Channel data path
-----------------

Let x[n] be the position of bunch b in turn n, taken from bits 13:0 of the ADC
word, and let x[n-1] .. x[n-4] come from the bunch's history word. The
bunch's flags are ``fb_enable``, ``exc_enable`` and ``lms_enable``. T is
``TAPS``. Products are exact, ``>>>`` is an arithmetic shift right, and
``sat(w, v)`` limits v to the signed w-bit range.

A channel is running when its ``enable`` is set and its warm-up has ended. The
warm-up starts when ``enable`` rises, when its partition reset ends, and when
``slot_valid`` falls. It ends at the fifth scheduled bunch-0 slot after it
starts, so that every bunch's history has been written from four turns of
valid samples. A lane that rejoins does not start a warm-up, so for up to three
turns after it each bunch's older positions are those from before the gap.

For a scheduled slot whose ``sample_valid`` is high:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - FIR sum
     - acc = sum of h_k * x[n-k] for k = 0 .. T-1
   * - feedback
     - y = (acc + 2^14) >>> 15 if ``fb_enable``, else 0
   * - excitation
     - e = (``CH_EXC_AMP`` * ``exc_sin`` + 2^14) >>> 15 if ``exc_enable``,
       else 0
   * - scaled
     - w = ((y + e) * ``CH_GAIN`` + 2^11) >>> 12
   * - kick
     - sat(16, w) if running, else 0
   * - history
     - positions become x[n], x[n-1], x[n-2], x[n-3], written while
       ``enable`` is set, in warm-up too
   * - age
     - incremented up to 2 if running, ``exc_enable`` is set and the turn is a
       tick
   * - taps
     - h_k = sat(16, h_k - ((x[n] * x[n-1-k] + round_r) >>> r)) for k = 0 ..
       T-1, if running and ``lms_enable`` is set
   * - I
     - I = sat(24, I + ((x[n] * ``exc_cos`` + 2^14) >>> 15) - ((I + 2^(k-1))
       >>> k)), if running and ``exc_enable`` is set
   * - Q
     - the same with ``exc_sin``

Here round_r is 2^(r-1) for r above 0 and 0 for r = 0, r is the bunch's step
shift, and k is ``CH_LEAK`` limited to 1..9. The taps and I and Q use the
values read for this bunch in this slot. A slot with ``sample_valid`` low
gives a zero kick and writes nothing.

The correlator's product shift of 15 makes each turn's increment at most 2^13,
so with k at most 9 the steady-state sum stays within 2^22 and fits 24 bits.
The add saturates all the same, because the host may write any I and Q. The
leak rounds to nearest, so positive and negative values decay alike.

A tick turn is one whose partition turn count, counting scheduled bunch-0
slots since the partition reset, the current slot included, so that the first
is turn 1, is a multiple of 2^k. An age of 2 therefore means that the
bunch has been excited for at least 2^k turns since the host last wrote its
flags.

Step rule
---------

Each partition sweeps its bunches in order. A bunch of an enabled channel is
offered to the top's CORDIC when it has ``exc_enable`` set and an age of 2. The CORDIC takes the
four partitions' offers round robin, one conversion at a time. It works in
vectoring mode on (I, Q):

1. If I is negative, (I, Q) becomes (-I, -Q) and the angle starts at 32768,
   else at 0. The angle is 16 bits, 65536 a full turn.
2. For i = 0 .. 15: if Q is not negative, I becomes I + (Q >>> i), Q becomes
   Q - (I >>> i) and the angle gains a_i; otherwise I becomes I - (Q >>> i), Q
   becomes Q + (I >>> i) and the angle loses a_i. The a_i are 8192, 4836,
   2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
3. The magnitude M is the final I (26 bits wide, never negative), and the
   phase is bits 15:8 of the angle.

M is at most about 1.17 times 2^24, and m is 0 for M = 0. If M is at least
``STEP_FLOOR``, the step shift becomes r = base + m - 16,
limited first to at least ``step_min`` and then to at most ``step_max``, where
base is the channel's
``STEP_BASE`` and m is the position of the most significant one of M. The top
then returns the step and the phase, and the partition writes both into the
bunch's estimator word if the channel is still enabled. Otherwise nothing is written, and the bunch keeps the
step that the host wrote. One conversion takes 20 core cycles, so a full sweep
of the 2,048 pairs of bunches and channels takes 20 turns when every bunch is
offered. The time at which a step lands is not fixed.

Excitation oscillator
---------------------

The oscillator is a 32-bit phase accumulator, cleared when ``slot_valid``
rises after an alignment and advanced by ``OSC_INCREMENT`` once a slot, whether the slot is scheduled
or not. Bits
31:23 address the excitation table, and the sine and cosine read for slot s go
out to all four partitions with the samples of slot s. The first slot after an
alignment, a bunch-0 slot, uses accumulator value 0, and slot j after it uses
j times the increment. A host write to ``OSC_PHASE`` sets the accumulator.

Capture
-------

On ``capture_arm`` the ADC capture records the four lanes' words for one turn,
starting with the next bunch-0 slot, each word at the address of its bunch. A
word is stored as received, marker and parity included, and as zero where the
lane was not ready or the word was missing. The
kick capture records the four kicks of the same 512 bunches, each at the
address of its bunch, so it ends about three slots later. An unscheduled slot
during a capture, or a second ``capture_arm``, restarts the capture at the next
bunch-0 slot.

SRAM access plan
----------------

Each single-port SRAM takes one access per core cycle, so four per slot. The
pipeline owns two of them and the other two are shared. A host write to a word
whose read-modify-write is in flight is held until the pipeline write has
landed.

.. list-table::
   :header-rows: 1

   * - SRAM
     - pipeline accesses
     - shared accesses
   * - history
     - read of bunch b a slot ahead; masked write of b's positions and age
     - sweep flag read or host read; host flag write
   * - coefficient
     - read of bunch b a slot ahead; LMS write of b
     - host read; host write
   * - estimator
     - read of bunch b (I, Q, step); masked write of I and Q of b
     - sweep read or host read; step and phase write or host write
   * - excitation table
     - oscillator read, once a slot
     - host read or write
   * - capture, two
     - capture write, once a slot while armed
     - host read

The estimator read-add-write takes one cycle from the read register to the write
data register. SRAM read data goes straight into a read register beside the
macro, because clock-to-output is 6.48 ns at the slow corner.

Latency
-------

Latency is measured from the ``adc_clkN`` falling edge that captures a word's
high byte at the pins to the ``dac_clkN`` falling edge that captures the kick's
high byte at the pins.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``adc_clkN`` falling edge F captures the high byte
     - F
   * - next rising edge W writes the buffer and the Gray write pointer
     - F + 2T
   * - first core edge after W loads the synchronizer's first stage
     - W + d, with 0 < d <= T
   * - synchronizer output changes, the word is readable from cycle A
     - W + d + T
   * - guard cycle, the word is read in cycle R
     - A + 1
   * - read register, then checks and the ``sample_data`` register (t0)
     - R + 2
   * - kick at the partition port
     - t0 + 8
   * - low byte launched, ``dac_clkN`` rises, high byte launched,
       ``dac_clkN`` falls
     - t0 + 9, 10, 11, 12
   * - total at the core flops
     - 18T + d
   * - with the input and output pads, into 10 pF
     - about 18.5T + d

T is the core period and d the ADC clock's phase within one core cycle, so the
latency lies between 18 and 19 core cycles at the flops and about half a cycle
more at the pins, within the limit of 24. A lane that is up to one core cycle
earlier than the latest lane waits for it, so its latency is up to one cycle
longer.

The latency is therefore a fixed number of core cycles plus the ADC clock's
phase within one core cycle. Because every lane is read in the same slot, the
kicks of bunch b leave all four lanes on the same ``dac_clkN`` edge, so the
latencies are equal on all channels when the ADC phases are equal. The board
keeps the four ADC clocks within one core cycle of one another at the pins.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - every domain, SRAM contents undefined
     - nothing
     - 4 ``host_clk`` cycles (160 ns)
   * - ``lane_reset`` N
     - lane N, both clock sides
     - other lanes, schedule
     - 4 ``adc_clkN`` cycles
   * - ``partition_reset`` N
     - partition N's pipeline, registers and turn count
     - SRAM contents, other partitions
     - 4 ``core_clk`` cycles
   * - break
     - packet decoder, both halves of both host FIFOs
     - register map
     - 128 ``host_clk`` cycles of ``host_rx_frame`` high

``rst_n`` is synchronized into each domain with asynchronous assertion and
synchronous release. While any logic behind a port is in reset, that port
accepts no transfer: a lane in reset is not ready and its channel gets zero
kicks.

A partition reset is sequenced by the top. The top first answers the
partition's outstanding request, then answers further requests itself. It sets
``core_hold``, which holds every SRAM of the partition idle from the second
cycle after, so an access in flight is either finished or not made. Two cycles later
it lowers ``core_rst_n``. On release, ``core_hold`` stays set for two more
cycles, and ``partition_in_reset`` stays set until ``core_hold`` is cleared.
While a partition is held, its CORDIC offers and step writes are gated off.
The ``dac_clkN`` clocks toggle in every scheduled slot whatever a partition's
state, so a channel in reset sends zero data on a running clock.

A break is detected on ``host_clk`` and synchronized into ``core_clk``. The
decoder stops taking requests from the request FIFO in the next cycle, and the
core halves of both FIFOs are reset one cycle after that, so a request being
decoded never reaches the register map half-written.

Test
----

Scan flops replace every flop. Chain N runs from ``scan_in[N]`` through a
quarter of the top's flops, a lockup latch, partition N's own chain, another
lockup latch, and on to ``scan_out[N]``. In the top's segment, falling-edge
flops come first, and a lockup latch sits at every change of clock tree. Clock
gates use the test-enable cell behind ``tfb_clock_gate``. Neither a chain nor
a run of one clock tree ends on a synchronizer's first stage: such a flop goes
to the front of its run's flops of its own edge, so that the falling-edge
flops stay first. At the front of the whole run, a rising-edge synchronizer
stage stood ahead of its lane's falling-edge capture flops, and chain 2
shifted one flop short (run ``chip-checks-16``).

The lockup latch ahead of partition N, ``lockup_N_in``, stands 5 um outside
the partition, level with its ``scan_in`` pin. The latch opens half a cycle
before the partition's chain head captures, so the long way across the core
belongs ahead of it, where the last top flop has the whole cycle. Placed
beside that flop instead, ``lockup_2_in`` stood 1.7 mm from the pin, and its
half cycle failed by 0.391 ns at slow over the flat chip (run
``chip-checks-12``).

Floorplan
---------

The partition is a strip of 1700.16 by 646.38 um of core inside a 1704.00 by
653.94 um outline. The history and coefficient SRAMs lie end to end on its
south edge, mirrored so that their pins face north, and the estimator SRAM lies
on the north edge upright, each with a 20 um halo. The height is set so that
the cells of the first synthesis fill 53% of the core less the SRAMs and their
halos. Every interface pin but the clock and the kicks is on the west edge, the
kicks leave on the east edge, and the clock pin is in the middle of the north
edge. Signals route on Metal2 to Metal5.

The chip's die is 2692 by 4250 um, set by 44 pad sites of 82 um on the west and
east edges and 25 on the north and south, with 180 um corners, 70 um bond pads
and a 70 um seal ring offset. The core is 1991.52 by 3545.64 um. From north to
south it holds a 60.48 um host strip under the north pads, ``u_ch0`` and
``u_ch1`` placed R0 with a 37.8 um channel between them, a 793.8 um band of
shared logic, and ``u_ch2`` and ``u_ch3`` placed MX with a 37.8 um channel. The
partitions are 215.52 um from the core's west edge and 72.00 um from its east
edge, since the west lane column carries the receive lanes and every bus
between the band and the partitions' west pins. The ADC capture SRAM lies at
the band's north-west corner, the kick capture SRAM at its north-east corner,
and the excitation table at its south-east corner. The top routes up to
TopMetal2 and passes over the partitions on TopMetal1 and TopMetal2 between the
partitions' TopMetal1 supply stripes.

The top is placed for wire length alone, since timing-driven weights on the
nets to the partitions' west pins stretched the CORDIC and the register map
along the lane column. Two groups of registers are then moved by rule. Each
lane's late flag goes beside the gate that computes it. The flag is set from the lane's
state, in the lane column, and from the schedule's count, in the band, and
its only load is a sticky bit of the register map. Placed for wire length,
the four flags stood 588 to 1650 um from that gate (run ``chip-route-16``),
and lane 0's path from the count went out to the lane column and back
through 3.4 mm of wire and 26 cells, 0.840 ns short of setup at sign-off
(run ``chip-signoff-7``). Beside the gate, each way crosses the core once,
in a cycle of its own.

The excitation table's read registers (``exc_sin``, ``exc_cos`` and the
host's read word) go beside the table SRAM's output pin of their bit, with
the gates that select their next value. The SRAM's read takes 6.78 ns of the
8.50 ns cycle at slow, while the partitions give the top 5.10 ns from the
clock to their ``exc_`` pins. Placed for wire length, the registers stood
about 800 um from the SRAM, where those pins pull them, and the read missed
setup by 0.049 ns at sign-off (run ``chip-signoff-14``).

Each DAC data pad is driven through a buffer beside its flop. A lane's data
pads span about 740 um, so a flop drove up to 124 fF to its pad with an
output slew of 0.79 ns at slow, and output setup missed by 0.121 ns (run
``chip-signoff-14``).

Clock tree
----------

The ``core_clk`` pad drives a repeater under the north pads, which drives the
trunk down the middle of the partitions to a second repeater in the channel
between ``u_ch0`` and ``u_ch1`` and on to the root of the tree at the centre
of the band. Below the root the tree builder makes a tree for the partitions'
clock pins, which it offsets by each partition's own insertion from its timing
view, and a register tree for the top's flops. The top's three SRAMs each get
a leaf of their own beside the nearest register leaf and from the same net, so
that they are clocked with the registers around them. Leaves drive at most
eight sinks.

Each partition's clock pin is driven by a ``sg13g2_buf_16`` of its own
beside the pin. A delay cell that balance had put right ahead of a pin gave
it a 0.55 ns slew at slow, which made the partition's own insertion 0.19 ns
longer than with a strong driver (run ``chip-checks-11``). The partition's own
insertion, from its clock pin to its registers with the pin driven by that
buffer, is measured on its routed timing when its views are written (mean
1.485 ns at slow in run ``chip-route-14``), and the top's balance reads it
from there.

The tree builder hangs some registers straight on upper tree nets, far from
their driver. One of them, at the end of 816 um of wire, had a clock slew of
160 ps at typical against the 150 ps limit (run ``chip-signoff-6``). Every
register more than 200 um from its tree driver therefore gets a leaf of its
own beside it.

A lockup latch opens on the falling edge of ``core_clk``, which reaches it
0.78 ns after the rising edge at slow and 0.30 ns at fast (``lockup_2_in`` in
run ``chip-checks-11``), since the clock pad and the tree's buffers fall
slower than they rise. On a leaf shared with flops a latch came 0.6 to 0.8 ns
after the chip's mean, which set the skew and took the margin of its
half-cycle path into the next chain head's scan input, a check that the scan
flop keeps whatever its scan enable. Each lockup latch on the core tree
therefore hangs on a leaf of its own, and the balance and the trims time it
on the falling edge, counted from that edge at the pad.

The tree builder balances on its own estimate before routing, and on the
routed chip of run ``chip-route-2`` the top's flops came out between 3.95 and
6.11 ns at slow against 3.85 to 4.42 ns for the partitions. The same tail read
about a third as long on placement parasitics and at its full length on global
routes, so the tree is balanced after global routing. Every group of sinks (a
leaf's registers, a DAC lane, an SRAM, a lockup latch, a partition taken at
its clock pin plus its own insertion) is measured on global-route parasitics
against one target, the arrival below which nine tenths of the sinks lie and
no earlier than the latest partition. A group more than 0.1 ns early gets a delay
cell ahead of its head, and one more than 0.3 ns late is fed from a nearby
tree net of suitable arrival. A leaf of one sink (a far register or a lockup
latch, on a ``sg13g2_buf_4``) feeds nothing else: on the balance of run
``chip-route-16`` seven heads were hung on ``lockup_1_in``'s leaf, which then
drove 142 fF, gave the latch 156 ps of clock slew at typical (run
``chip-route-18``) and left those heads' arrivals swinging by up to 1.2 ns from
one trim to the next. Four rounds of this bring the groups within
about 0.5 ns on the global-route estimate.

Clock nets above the leaves are given the layers from TopMetal1 up at the
top, in every global route from the balance on. Left free from Metal3 up,
the trunk's span into the central band lay on TopMetal1 after the first
detailed route of run ``chip-route-19`` and on Metal3 and Metal4 after the
route that followed the first trims, at 1,860 ohm against 707, so the whole
core tree came about 0.4 ns later and its slew at the third trunk repeater
rose from 0.16 to 0.72 ns. The global router does not hold these nets to
that range (in a global route of that run's balanced chip, 43% of their
length lay on TopMetal1 and TopMetal2, 35% on Metal5 and 21% on Metal2 to
Metal4), but the balance on global routes
now ends with the groups between 3.068 and 3.595 ns, after 13 new feeds,
where it ended between 3.065 and 4.472 ns after 258 (run ``chip-route-20``).

In ``shift`` the lanes and the host link are clocked through their muxes and
their own trees, and every path between them and the core registers must hold
without added delay, since such delay would land on logic that the core's own
paths share in ``func``. Each mux's test input is therefore fed, through a
buffer and delay cells, from the nearest tree net early enough that the
median register below the mux meets the target, the delay of the mux and its
own tree being read on its functional input. The arrival at each test input
is then measured and its delay cells trimmed to it. Hold in ``shift`` is
repaired once more after this, before detailed routing.

Two groups of sinks are kept off the tree builder. The four ``scan_out``
lockup latches sit beside their pads in the north-east corner and launch on
the falling edge into the output pad and the 10 pF board load. With their
leaf 0.5 ns ahead of the chip's mean, the ``shift`` output budget at slow
left 1.13 ns (run ``chip-checks-11``), so the latches are kept and their
leaf is brought only 0.15 ns ahead of the target, within the spread of the
other sinks. The
host link's receive stages beside the host pads lie north of the partitions;
on the host tree they stretched its grid over the core's whole height and left
branches 1 to 2 mm long, so they hang on leaves of their own, at most eight
sinks a leaf, fed through a repeater beside the host clock mux, whose own
output would otherwise drive their wire of about 1 mm. The ``host_clk`` tree
is then balanced on global routes as the core tree is, on its own buffers.

Placement leaves the core reset synchronizer beside the ``rst_n`` pad under
the north pads, 1.6 mm from the tree's root, where no tree net of its
arrival lies near: a feed from the trunk's first repeater needed 2.6 ns of
delay cells, which scale between the corners unlike buffers and wire, and
left it 1.0 ns early at fast (run ``chip-route-8``). Ahead of the tree's
build its cells therefore move beside the tree's root, and the buffers of
the core reset's spread are taken out, so that the global-route stage
spreads the reset anew from the middle of the chip.

The global-route measure still leaves the routed tree off by up to 0.8 ns at
single groups (run ``chip-route-5``: the partitions from 4.05 to 4.67 ns, the
core reset synchronizer's leaf at 5.14 ns, the host test clock 0.81 ns late in
``shift``). After detailed routing the design is therefore extracted and the
trees trimmed once more (flow/tfb_chip/trim.tcl). The target is the arrival
below which nine tenths of the sinks lie. In ``func`` a group more than
0.15 ns early gets delay cells. A group more than 0.15 ns late loses the
delay cell ahead of it, replaced by a smaller one where the cell gave more
than the group was late, or, beyond 0.25 ns, gets a nearer or earlier feed.
In ``shift`` each mux's registers are brought to the core tree's target by
the delay cells ahead of its test clock leaf, or by an earlier feed. Until
run ``chip-route-19`` the target was the median sink. The late half was then
fed anew, and those groups landed up to 0.38 ns from their goal and moved
the groups that shared their old or new feed by as much, while groups padded
with delay cells mostly landed within 0.06 ns. In the trims a leaf that
clocks registers feeds no other group, since two leaves hung on such a leaf
landed 0.64 ns after their goal. Every measure is taken before the first edit, and
the nets that the edits change lose their wires. The trims measure every group
on the core tree and also the groups that the balance fed from the trunk above
it, through delay cells: the ``scan_out`` latches' leaf and any lockup latch
leaf moved there. Left out of the measure, those latches lay 0.8 ns ahead of
the other sinks at slow over the flat chip (run ``chip-checks-12``).

The trims run twice, each pass on the route of the one before, since they are
not timed after their edits: after one pass the routed tree's sinks still lay
from 0.41 ns before the target to 0.93 ns after it (run ``chip-route-16``).
A latch's leaf may take its feed from as far off as the trunk, since the
falling edge reaches a latch 0.7 ns after the rising edge and no tree net near
a partition's ``scan_in`` pin is early enough (``lockup_0_in`` 0.80 ns late
after the first pass, run ``chip-route-18``). A register or latch that shares its
leaf, and so is fed anew at its own clock pin, takes a feed only within
200 um of it, as the tree hangs no sink farther from its driver without a
leaf of its own: hung bare on the ``host_clk`` root 1,717 um away, a lockup
latch's clock pin had 2.37 ns of slew at typical (run ``clean-build-8``). The top's three SRAMs are
trimmed to 0.15 ns ahead of the target: a read takes 6.76 ns of the 8.50 ns
cycle at slow, and with the SRAMs' leaves on the target the excitation
table's read paths to registers up to 1 mm away missed setup by up to
0.108 ns, while every SRAM input had 4.66 ns or more to spare (run
``chip-route-16``). At fast a read still takes 2.3 ns, so the earlier clock
costs no hold margin. The lead counts against the skew limit, and at 0.3 ns
the capture SRAM's clock was the chip's earliest sink (run
``chip-route-19``).

From the trims on, the top reads its extraction as the sign-off does, with
the capacitance unit scaled to 1.12 at slow and 0.88 at fast. On the nominal
reading the routed chip's worst setup path was 0.334 ns better than at
sign-off (runs ``chip-route-14`` and ``chip-signoff-7``). The trims, the
repair on the routed chip and the flow's final report read it scaled; the
estimates ahead of routing stay nominal, since scaled estimates held the
global-route stage's repair past 45 minutes (run ``chip-route-12``).

The trimmed design is routed again, globally and in detail, so that the
repair sees the trimmed clock nets' wires (without them it saw those nets
with no wire at all). The chip is then repaired on its extraction
(flow/eco.tcl), for setup and hold, first in ``shift`` and then in ``func``,
with every standing cell kept in place; the ``func`` repair guards ``func``
setup against the ``shift`` hold cells. The router refuses to read some of
its own wires back at off-grid pad and macro pins (DRT-1010), so the whole
design is routed globally and in detail again after the repair. Slew,
capacitance, fanout and wire length are repaired on that last global route,
where every net has a wire again, and setup after them, before detailed
routing; a repair of them on the extraction had sized buffers for new nets
that had no wires yet. After that repair and its legalisation the chip is
routed globally again in full, since an incremental update there ran 78
minutes without ending (run ``clean-build-9``), and the antenna round after
the detailed route routes on the stage's written guides, since the
detailed router refuses the congested guides that the diode repair leaves
in the global router (run ``chip-trial-7``). That repair runs in ``func``, which holds the scan
inputs still, so each ``shift`` repair ahead of it repairs slew and
capacitance itself, on placement estimates of every net and with
``test_mode`` and ``scan_en`` freed, and then hold in ``shift`` again: a
chain of delay cells that the ``shift`` repair had hung on a scan input
drove 427 fF against 300 fF (run ``chip-signoff-19``). That repair did not
mend the chain: its long net is 837 um from pin to pin, within the limit
on placement estimates, and held 505 fF once routed (run
``chip-trial-8``); the miss is open. The result is judged
on sign-off's own extraction.

A new global route of the whole chip moves paths that no edit touched: the
cordic's request paths, whose gates stand up to 1.7 mm apart, and the clock
trunk's span to the north pads, which decides the arrival of every sink
below it. Every route after the first therefore gives each net whose pins
lie inside its guides of the route before those guides again, and only the
nets that the edits and repairs changed take new ones, from a fresh global
route of the whole chip. In that fresh route the clock nets may use the
layers from Metal3 up, since the new clock nets of the trims do not fit on
TopMetal1 and TopMetal2 alone, while the unchanged clock nets, the trunk
among them, keep their TopMetal1 and TopMetal2 guides. The fresh route's
overflow is allowed there, since only the changed nets take its guides and
the detailed route is checked. Those new guides were laid beside the fresh
routes of the other nets, not beside the guides that those keep, so each
changed net's guides are widened by a routing cell, and the box of a net
that spans up to twelve routing cells is opened on Metal2 to Metal5, for
the detailed router to find room beside the kept wires. The routes that
only follow the clock trims repair nothing on the fresh route's estimates,
which are not those of the kept guides. Every detailed route, the first
included, stops the flow when it leaves violations, and keeps its database
for inspection. The last stage (``5_4_eco``)
puts a buffer beside each DAC data flop and repairs every endpoint to within
0.5 ns of setup in ``func`` and 0.15 ns of hold in ``shift``. The flow times
against the flow platform's standard-cell Liberty, the one that the
sign-off reads; the kit's later revision read one routed path 0.13 ns worse
than the sign-off did.

Slew and capacitance are repaired at global route in ``func``, and in
``shift`` with the case analysis on ``test_mode`` and ``scan_en`` lifted,
since the repair passes over nets that case analysis holds, and ``func``
holds the scan inputs and both test controls. At the top, wires are split
at 1 mm: nets of 1.5 to 2 mm from one buf_8 to two partitions read
3.29 ns of slew against 2.51 ns after routing where the estimate had shown
no miss (run ``chip-partial-9``).

Each ADC lane's two capture groups hang straight off the lane's clock mux. The
falling-edge group is clocked through an inverter. The rising-edge group is
clocked through a delay cell and a buffer, sized so that the two groups are
clocked within 0.1 ns of one another at both corners, because the input pad's
fall delay is 0.55 ns longer than its rise delay at slow and 0.25 ns at fast.
The rest of the lane's flops have a tree of their own below the mux.

Each DAC lane's eight data flops and its ``dac_clkN`` toggle flop are nine
sinks, one over the fanout limit. A local buffer beside the lane's pads, fed
from the net above the toggle flop's own leaf, drives two leaves: one for the
toggle flop and four data flops, one for the other four. Data and clock thus
leave through one buffer, and the lane is one buffer deeper than the flops
around it. Where the buffer that drives that net stands more than 400 um from
the lane, the local buffer is fed instead from the net above that buffer,
through repeaters of the lane's own, one beside it and one each 500 um on;
the lane then comes early and the balance pads it. Fed from the far net
itself, transmit lane 3 was clocked up to 0.62 ns after the other port
registers, and port skew missed at 0.599 ns (run ``chip-signoff-14``).

Power grid
----------

The partition's rails on Metal1 and straps on Metal5 at a 37.8 um pitch drop
from TopMetal1 stripes at a 75.6 um pitch, which are its supply pins. Metal5
straps cross the SRAMs' Metal4 supply pins. The chip has a 10 um core ring on
TopMetal1 and TopMetal2 and a mesh of 5 um stripes at a 100.8 um pitch on both
layers, fed from the supply pads on all four edges, and joins the partitions'
TopMetal1 stripes from TopMetal2. The 3% static IR-drop limit is shared as 2%
for the top and 1% for each partition.

The kit asks 5.0 um between a TopMetal2 line wider than 5.0 um and any line
beside it over a parallel run of more than 50 um (TM2.bR), a rule that the
technology LEF does not give the routers. The chip's ring and the straps to
its supply pads are such lines, and in run ``chip-signoff-9`` a clock trunk
ran 775 um along the ring at 2.68 um. While the detailed router runs, each
of these lines carries a TopMetal2 obstruction 3.1 um wider on every side,
which with the router's own 2.0 um spacing holds routed wires 5.1 um off.
The global router does not see them. Given them from the power grid on (run
``chip-grt-21``), it moved the ``core_clk`` trunk and the ``host_clk`` feeds
from TopMetal1 and TopMetal2 to Metal4 and Metal5 with long detours, and the
worst hold at global route fell from +0.057 ns to -0.320 ns.

Seal ring and fill
------------------

The chip's stream gets its seal ring and density fill from flow/fill.py,
after the routed layout is merged with the cells' and the partitions' own
layouts. The ring is the kit's, drawn by its own script at run time into the
top cell. Fill is placed in tiles on every layer from Activ and GatPoly to
TopMetal2, 5 um inside the ring, with the device layers kept off every cell
and the SRAMs' metal layers blocked whole. The kit's own front-end fill was
not used, because it had not ended on a die of this size within half an hour.
In run ``chip-signoff-2`` the filled stream passed every DRC rule, the
density rules included.


Release 1.1
-----------

Release 1.1 adds the register ``LANE_ERRORS`` and the command bit
``clear_counts`` (interface manual, Lane error counts). It also repairs two
faults of the receive path of 1.0. A ready lane that lost one word, to a lost
ADC clock edge or a short pause, stayed ready with every later word missing
until the host realigned, and a marker fault or a parity error in a lane's
measured turn left that lane out of the alignment. The rules given in Bunch
schedule are those of release 1.1.

The RTL of 1.0 in rtl/ stays as released. Each change is a patch under
patches/, which make applies in order to a copy in the build folder, and the
testbench's new runs are patches of their own:

.. list-table::
   :header-rows: 1

   * - patch
     - modules
     - change
   * - lane_errors.patch
     - ``tfb_regmap``
     - 64 count flops with their increment and saturation, the decode of
       ``clear_counts`` and the read decode of ``0x09``
   * - lane_recovery.patch
     - ``tfb_rx_lane``, ``tfb_schedule``, ``tfb_chip``
     - a missing word drops ready; only a word with good parity counts as a
       marker, in the lane and in the measurement; a marker fault restarts a
       lane's measured turn; the measurement ends six turns after it starts

The clear is decoded from the request register in the cycle that the
``COMMAND`` write is decoded, rather than registered like ``clear_status``, so
that the counts are the only new flops of the first patch. The second adds
one restart flop per lane and one timer bit to the schedule.

Both patches change top modules only, and make refuses a patch that changes
a file of the partition, so the partition is built from the RTL of 1.0. Its
layout, views and sign-off are not those of release 1.0, however: make
builds both levels anew with the flow of this release, and the stages that
the partition shares with the chip (scan stitching and the repair at
global route) have changed since 1.0. The chip is laid out from the
patched RTL by that flow. After the first detailed route it trims the clock
trees twice, each pass followed by a new route, repairs the routed chip in
``shift`` and ``func``, adds the DAC data flops' buffers and repairs once
more (Clock tree); each route after the first keeps the guides of every net
that no edit changed, and the global routes after the global-route stage
give TopMetal1 and TopMetal2 no adjustment.

The counters were first added to the 1.0 layout alone, by a functional ECO
that held every released wire, signed off as ``tfb_chip-eco1`` (run
``eco-signoff-5``) and never released. The receive path's repair changes the
four lanes beside the west pads and the schedule in the central band, so the
release takes a new layout rather than a second ECO. The ECO's stages,
scripts and sign-off configuration (eco/, ``signoff/tfb_chip_eco.toml`` and
the scripts named ``eco_*``) stay in the tree, outside the build and CI. They
run at commit ``f65cd9f`` on a 1.0 build, and the plan at that commit
describes them.
