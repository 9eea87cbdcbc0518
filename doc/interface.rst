Genesee-TFB interface
=====================

This manual gives what is seen at the chip pins, at the ports of the channel
partition ``tfb_channel``, in the host packets and in the register and memory
map. Every value is given in the clock of its port. Bit 0 is the least
significant bit, and signed values are two's complement.

Chip pins
---------

The chip ``tfb_chip`` has 36 signal pads on the west edge, 36 on the east edge
and the host, clock, reset and test pads on the north edge. Supplies are on all
four edges.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - edge
     - pad cell
     - function
   * - ``adc_clk0`` .. ``adc_clk3``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - clock forwarded by ADC N, 29.4 MHz, data on both edges
   * - ``adc_data0[7:0]`` .. ``adc_data3[7:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ADC byte, low byte with the rising edge, high byte with the falling edge
   * - ``dac_clk0`` .. ``dac_clk3``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - clock forwarded to DAC N, ``core_clk`` divided by four
   * - ``dac_data0[7:0]`` .. ``dac_data3[7:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - kick byte, low byte for the rising edge, high byte for the falling edge
   * - ``core_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - core clock, 117.6 MHz
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - chip reset, active low, asynchronous
   * - ``host_clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - host link clock, 25 MHz
   * - ``host_rx_frame``, ``host_rxd[1:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - host request stream, sampled on the rising edge of ``host_clk``
   * - ``host_tx_frame``, ``host_txd[1:0]``
     - out
     - north
     - ``sg13g2_IOPadOut16mA``
     - response stream, launched on the rising edge of ``host_clk``
   * - ``test_mode``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - low in functional operation, high in scan test
   * - ``scan_en``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - north
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``
     - four scan chains; ``scan_out`` is low while ``test_mode`` is low

ADC word
~~~~~~~~

Each ADC sends one 16-bit word per bunch. Bits 7:0 are presented with the
rising edge of ``adc_clkN`` and bits 15:8 with the following falling edge. The
data is stable 3.0 ns either side of each edge at the pins.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - position, signed
   * - 14
     - turn marker, set on the word of bunch 0 only
   * - 15
     - parity, chosen so that the 16 bits hold an even number of ones

DAC word
~~~~~~~~

Each transmit lane sends one signed 16-bit kick per bunch. Bits 7:0 are valid
around the rising edge of ``dac_clkN`` and bits 15:8 around the following
falling edge, stable 7.0 ns either side of each edge at the pins. Data changes
midway between the clock edges. While the bunch schedule is not running,
``dac_dataN`` is zero and ``dac_clkN`` holds its level. All four DAC clocks are
in phase.

Host link
~~~~~~~~~

The host link is a two-bit serial link in each direction, clocked by
``host_clk``. A packet is sent while its frame signal is high, two bits per
cycle, most significant bit first (``host_rxd[1]`` carries the more significant
bit of each pair). Frames are separated by at least one cycle with the frame
low.

Request packets:

.. list-table::
   :header-rows: 1

   * - packet
     - bits
     - cycles
     - content, first to last
   * - read
     - 24
     - 12
     - opcode (8 bits, ``0x01``), address (16 bits)
   * - write
     - 88
     - 44
     - opcode (8 bits, ``0x02``), address (16 bits), data (64 bits)

A frame of any other length, or with another opcode, is answered with status
``0x01``. Every request gets exactly one response, in request order:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 7:0 (first)
     - status: ``0x00`` done, ``0x01`` bad opcode, length or address,
       ``0x02`` target partition in reset
   * - 63:0 (last)
     - read data; zero for writes and errors

A response is 72 bits, 36 cycles of ``host_tx_frame`` high. A write is answered
once it has landed.

The host keeps at most four requests unanswered. The request and response
FIFOs each hold four packets, so a host that keeps this rule never loses a
request. A request that arrives while four are unanswered is dropped without a
response, and the sticky status bit ``request_overflow`` is set.

A request counts as unanswered from the fourth ``host_clk`` cycle after the
last cycle of its frame, because it passes three input registers, until the
last cycle of its response on ``host_txd``, that cycle included. Malformed
requests count too. A frame of 45 to
127 cycles is a malformed request. While a received frame is longer than 44
cycles, as seen after the three input registers, no new response is started, so a break never cuts a response on the
wire. A frame whose first cycle is sampled before ``rst_n`` rises may be
taken or ignored, and one sampled more than three ``host_clk`` cycles before
is ignored, so the host starts its first request after the release. ``rst_n``
ends a response in progress at once.

A break is ``host_rx_frame`` held high for 128 or more cycles, counted from the
frame's first cycle, so a packet cut by a break is discarded without a
response. It resets the
packet decoder and both halves of both host FIFOs, so that requests not yet
answered are discarded with their responses. The register map keeps its
values. A request may start in the first cycle after the frame returns low.

Address map
-----------

Addresses are 16 bits. Data are 64 bits. Register bits that are not listed read
as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - target
     - access
   * - ``0x0000`` .. ``0x00ff``
     - top registers
     - see below
   * - ``0x1000`` .. ``0x11ff``
     - excitation table, word ``addr[8:0]``
     - read, write
   * - ``0x2000`` .. ``0x21ff``
     - ADC capture, bunch ``addr[8:0]``
     - read
   * - ``0x3000`` .. ``0x31ff``
     - kick capture, bunch ``addr[8:0]``
     - read
   * - ``0x8000 + 0x1000*N`` .. ``0x8fff + 0x1000*N``
     - channel N (N = 0..3), offset ``addr[11:0]``
     - see below

Any other address, including the unlisted top registers ``0x0a`` to ``0xff``,
and a write to a read-only target (``ID``, ``STATUS``, ``LANE_ERRORS``,
``CH_STATUS``, the captures) is answered with status ``0x01`` and changes
nothing. ``COMMAND`` reads as zero with status ``0x00``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - ``0x00``
     - ``ID``
     - read
     - 31:0 ``0x54464200`` plus ``TAPS``
     - constant
   * - ``0x01``
     - ``CONTROL``
     - read, write
     - 3:0 ``lane_reset`` (lane N held in reset while set), 11:8
       ``partition_reset`` (partition N held in reset while set)
     - 0
   * - ``0x02``
     - ``COMMAND``
     - write, reads 0
     - 0 ``realign``, 1 ``capture_arm``, 2 ``clear_status``, 3
       ``clear_counts`` (release 1.1)
     - 0
   * - ``0x03``
     - ``STATUS``
     - read
     - 3:0 ``lane_ready``, 7:4 ``lane_error`` (sticky), 11:8 ``lane_late``
       (sticky), 12 ``aligned``, 13 ``aligning``, 14 ``capture_busy``, 15
       ``request_overflow`` (sticky), 19:16 ``partition_in_reset``
     - 0
   * - ``0x04``
     - ``OSC_INCREMENT``
     - read, write
     - 31:0 phase increment per slot
     - 0
   * - ``0x05``
     - ``OSC_PHASE``
     - read, write
     - 31:0 phase accumulator
     - 0
   * - ``0x06``
     - ``STEP_FLOOR``
     - read, write
     - 24:0 least CORDIC magnitude for a step write
     - ``0x1ffffff``
   * - ``0x07``
     - ``STEP_RANGE``
     - read, write
     - 4:0 ``step_min``, 12:8 ``step_max``
     - 0, 31
   * - ``0x08``
     - ``STEP_BASE``
     - read, write
     - 4:0 channel 0, 12:8 channel 1, 20:16 channel 2, 28:24 channel 3
     - 0
   * - ``0x09``
     - ``LANE_ERRORS`` (release 1.1)
     - read
     - 16N+15:16N count of bad words of lane N (N = 0..3), saturating at
       65,535
     - 0

``clear_status`` clears every sticky bit. ``realign`` starts an alignment of
the bunch schedule. ``capture_arm`` starts a capture at the next bunch-0 slot,
and ``capture_busy`` stays set until both capture memories hold the whole turn.

Lane error counts
~~~~~~~~~~~~~~~~~

Release 1.1 adds ``LANE_ERRORS`` and ``clear_counts``, so that a link can be
judged over a whole fill. The count of lane N rises by one in every
``core_clk`` cycle in which the lane sets its ``lane_error`` bit, that is for
each word that is missing at its read, has a parity error or has a turn
marker error while the lane is ready. A missing word or a marker error also
drops the lane's ready until it rejoins at its next marker (plan, Bunch
schedule), so a lost ADC clock edge, a pause past a read or a stopped ADC
clock counts exactly one word. A count stops at 65,535 and never wraps. The four counts are independent, so two lanes in error in one cycle
each count once.

Only ``clear_counts`` and ``rst_n`` clear the counts. ``clear_status``, a lane
reset (``CONTROL`` bits 3:0), a partition reset (``CONTROL`` bits 11:8), a
``realign`` and a break on the host link leave them as they stand. A bad word
in the same cycle as the clear is counted after it, so that lane's count
reads 1. The clear takes effect in the cycle in which the ``COMMAND`` write is
decoded, before its response is sent, so a read of ``LANE_ERRORS`` that
follows the write in request order sees only words that went bad after the
clear. The host is expected to read the counts at the start and at the end of
a fill and take the difference, so no clear is needed between fills.

A write to ``LANE_ERRORS`` is answered with status ``0x01`` and changes
nothing.

Channel offsets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - ``0x000``
     - ``CH_CONTROL``
     - read, write
     - 0 ``enable``
     - 0
   * - ``0x001``
     - ``CH_GAIN``
     - read, write
     - 15:0 output gain, signed, 4096 is unity
     - 0
   * - ``0x002``
     - ``CH_EXC_AMP``
     - read, write
     - 15:0 excitation amplitude, signed, 32768 is full scale
     - 0
   * - ``0x003``
     - ``CH_LEAK``
     - read, write
     - 3:0 leak shift ``k``, used clamped to 1..9
     - 1
   * - ``0x004``
     - ``CH_STATUS``
     - read
     - 0 ``warming``, 1 ``running``
     - 0
   * - ``0x200`` .. ``0x3ff``
     - history word of bunch ``offset[8:0]``
     - read, write (flags)
     -
     -
   * - ``0x400`` .. ``0x5ff``
     - coefficient word of bunch ``offset[8:0]``
     - read, write
     -
     -
   * - ``0x600`` .. ``0x7ff``
     - estimator word of bunch ``offset[8:0]``
     - read, write
     -
     -

Any other channel offset is answered with status ``0x01``.

Memory words
~~~~~~~~~~~~

.. list-table:: History word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 13:0
     - position of the last turn, x[n-1]
     - pipeline
   * - 27:14
     - x[n-2]
     - pipeline
   * - 41:28
     - x[n-3]
     - pipeline
   * - 55:42
     - x[n-4]
     - pipeline
   * - 56
     - ``fb_enable``, feedback of this bunch
     - host
   * - 57
     - ``exc_enable``, excitation and identification of this bunch
     - host
   * - 58
     - ``lms_enable``, tap update of this bunch
     - host
   * - 60:59
     - ``age``, excitation age, 0 to 2
     - pipeline; a host write sets it to 0
   * - 63:61
     - spare
     - host

A host write to a history word writes bits 63:56 only, with the age forced to
zero. Positions are written by the pipeline alone.

.. list-table:: Coefficient word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - h0, signed, 32768 is unity
   * - 31:16
     - h1
   * - 47:32
     - h2
   * - 63:48
     - h3, unused and kept as written when ``TAPS`` is 3

.. list-table:: Estimator word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 23:0
     - I, signed
     - pipeline, host
   * - 47:24
     - Q, signed
     - pipeline, host
   * - 52:48
     - step shift ``r``
     - CORDIC sweep, host
   * - 55:53
     - spare
     - host
   * - 63:56
     - phase, 256 is a full turn
     - CORDIC sweep, host

.. list-table:: Excitation table word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - sine, signed, 32767 is full scale
   * - 31:16
     - cosine, signed
   * - 63:32
     - read as zero

.. list-table:: Capture words
   :header-rows: 1

   * - bits
     - ADC capture
     - kick capture
   * - 15:0
     - ADC word of lane 0, as received
     - kick of channel 0
   * - 31:16
     - lane 1
     - channel 1
   * - 47:32
     - lane 2
     - channel 2
   * - 63:48
     - lane 3
     - channel 3

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write to a history, coefficient or estimator word while the
       pipeline's read-modify-write of that word is in flight
     - the host write lands after the pipeline write, so the next turn reads the
       host value. No tap write lands between a bunch's tap read and its update.
   * - host read of a history, coefficient or estimator word that the pipeline
       writes in the same slot
     - either value may be returned
   * - CORDIC sweep read of an estimator word whose I and Q the pipeline writes
       in the same slot
     - either value may be used
   * - CORDIC step write and host write to one estimator word
     - the order is free; the word holds the later one
   * - host read of a capture word during a capture
     - either the old or the new word may be returned
   * - host write to the excitation table while the oscillator reads that word
     - either value may be broadcast in that slot
   * - host write to ``CH_GAIN``, ``CH_EXC_AMP`` or ``CH_LEAK`` while a slot is
       processed
     - each use of the register in that slot takes the old or the new value
   * - any request to a partition whose reset is asserted
     - answered by the top with status ``0x02``; a write is dropped
   * - ``partition_reset`` set while a request to that partition is in flight
     - the request is answered first, then the reset is asserted
   * - request arriving while four are unanswered
     - dropped without a response, ``request_overflow`` set

Partition ports
---------------

Every port of ``tfb_channel`` is synchronous to ``core_clk``. The partition
registers each of them, except the scan ports and the reset, which is asserted
asynchronously and released synchronously. The top registers its side too,
except that ``cordic_req_ready`` and ``cordic_rsp_valid`` pass a gate with the
partition's hold after the top's flops, and ``cordic_req_valid``,
``cfg_req_ready`` and ``cfg_rsp_valid`` pass select logic before them.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - partition reset, active low
   * - ``core_hold``
     - in
     - 1
     - holds every SRAM idle from the second cycle after it is set; set two
       cycles before ``core_rst_n`` falls and cleared two cycles after it rises
   * - ``slot_phase``
     - in
     - 2
     - phase of the slot, counting 0 to 3 in every cycle
   * - ``slot_bunch``
     - in
     - 9
     - bunch whose sample is given in the next slot
   * - ``slot_valid``
     - in
     - 1
     - the next slot carries a scheduled bunch
   * - ``sample_valid``
     - in
     - 1
     - the word of this slot is good (phase 0 only)
   * - ``sample_data``
     - in
     - 16
     - ADC word of the slot's bunch, at phase 0
   * - ``exc_sin``, ``exc_cos``
     - in
     - 16 each
     - excitation pair for the slot's bunch, from phase 0 to phase 3
   * - ``kick_valid``
     - out
     - 1
     - a kick for a scheduled bunch (phase 0 only)
   * - ``kick_data``
     - out
     - 16
     - kick, signed
   * - ``cordic_req_valid``, ``cordic_req_ready``
     - out, in
     - 1 each
     - sweep request handshake
   * - ``cordic_req_bunch``, ``cordic_req_i``, ``cordic_req_q``
     - out
     - 9, 24, 24
     - bunch and its I and Q
   * - ``cordic_rsp_valid``, ``cordic_rsp_bunch``
     - in
     - 1, 9
     - step write for a bunch
   * - ``cordic_rsp_step``, ``cordic_rsp_phase``
     - in
     - 5, 8
     - step shift and phase to write
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - in, out
     - 1 each
     - host request handshake
   * - ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 12, 64
     - host request
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 64
     - response, one cycle; rdata zero for a write or an error
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1 each
     - scan test
   * - ``scan_out``
     - out
     - 1
     - scan chain output

Slot timing at the partition ports. The cycle in which ``slot_phase`` is 0 and
``sample_valid`` may be high is called t0.

.. list-table::
   :header-rows: 1

   * - cycle
     - ports
   * - t0 - 4 .. t0 - 1
     - ``slot_bunch`` = b and ``slot_valid`` = 1 announce bunch b
   * - t0
     - ``sample_valid``, ``sample_data`` of bunch b; ``exc_sin``, ``exc_cos``
       held until t0 + 3
   * - t0 + 8
     - ``kick_valid`` = 1 and ``kick_data`` of bunch b

A request handshake completes in a cycle in which valid and ready are both
high. Because both sides register the handshake, the sender holds valid and the
request until it sees the handshake, and the receiver never raises ready in the
cycle after a handshake. The top keeps at most one ``cfg`` request outstanding
per partition, and the partition answers each with one ``cfg_rsp_valid`` cycle,
a write once it has landed. While ``core_hold`` is low and no request is in
progress, ``cfg_req_ready`` is high at least every other cycle, so the top waits
at most one cycle for it, and it is first high in the second cycle after
``core_hold`` falls. The response follows the handshake by at most 11 core
cycles, for a coefficient write, which waits while its bunch is announced or
processed. A memory read is answered within 8 cycles and a register access or
an error within 2.

The pipeline reaches the SRAMs for bunch b in these cycles, each the cycle in
which the access is at the macro's pins. They are what "in the same slot"
means in Requests that meet.

.. list-table::
   :header-rows: 1

   * - word
     - read
     - read data taken
     - write
   * - history
     - t0 - 1
     - t0 + 1
     - t0 + 2
   * - coefficient
     - t0 - 1
     - t0 + 1
     - t0 + 5
   * - estimator
     - t0 + 1
     - t0 + 3
     - t0 + 4 (I and Q)

A partition keeps at most one ``cordic`` request open. The top answers an
accepted request with ``cordic_rsp_valid`` only when a step is to be written,
exactly 20 core cycles after its handshake, and it accepts at most one request
in 20 cycles over the four partitions. The partition relies on this. It holds
one step write at a time, and its assertion ``step_overrun`` fails if a second
step arrives first. The step is at the estimator SRAM's pins at most 6 core
cycles after ``cordic_rsp_valid``, or 5 when no host access to the estimator
waits.
