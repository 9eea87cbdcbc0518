Design review
=============

The plan was reviewed before design work by reading concrete cases through it.
Each row gives the failing case, its severity, the fix in the specification,
and the test or run that covers it. Runs named ``test=...`` are runs of the
chip testbench. The second table holds the cases of a second reading of the
plan, the third those of the release 1.1 ECO, and the fourth those of the
release 1.1 receive-path rules.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a schedule that is never moved, the wait for the read slot depends
       on when ``rst_n`` was released, so one board gives latencies up to three
       cycles apart after different resets. A write pointer caught in the first
       synchronizer flop's window shows a word early or late at random.
     - serious
     - Alignment sets phase and bunch from the latest arrival of any lane over
       a whole turn, plus one guard cycle. Kicks are zero and DAC clocks are
       stretched while the schedule moves. A later missing word is a lane
       error.
     - ``test=latency``: ADC phase swept over a bunch period in steps of at
       most 1 ns, the synchronizer boundary included, two resets at each phase
   * - R2
     - The first latency budget left out the buffer write, the output pad and
       the skew between lanes, and its earliest lane reached 24.2 to 26.5
       cycles.
     - serious
     - Budget recomputed in the plan's latency table. All lanes are read in one
       slot, so every kick of a bunch leaves on one DAC edge. The board keeps
       the ADC clocks within one core cycle.
     - ``test=latency`` with equal phases and with lane skews up to one core
       cycle; goal ``bench_latency_max_cycles``
   * - R3
     - A lane reset alone restarts its pointers, so a foreign bunch's word is
       read in another bunch's slot and its history and taps are updated from
       it. A schedule move that repeats a bunch index lets an LMS write land
       between a tap read and its update.
     - serious
     - A lane that leaves reset or regains its clock stays not ready until its
       own turn marker and joins the running schedule without moving it. Every
       schedule move is wrapped in at least three invalid slots, and
       ``slot_bunch`` names the next bunch.
     - ``test=errors`` (lane reset and stopped clock mid-traffic); RTL
       assertion on the tap rule
   * - R4
     - "Reset partition 2, read its coefficient word 5, release partition 2"
       hangs the host link, because the read waits for ``cfg_req_ready``
       forever and responses are in order. A break that resets only the serial
       side replays stale requests.
     - serious
     - The top answers requests to a partition in reset itself and asserts a
       partition reset only after its outstanding request is answered. The
       break resets the decoder and both halves of both FIFOs.
     - ``test=host`` with that sequence, a break in mid-packet and a break with
       requests queued, each followed by an access in the first cycle after
   * - R5
     - An LMS-enabled bunch that is never excited has I and Q at noise or
       random values, so its step is the largest and its taps run away.
     - serious
     - A step is written only for an excited bunch of age 2 whose magnitude is
       at least ``STEP_FLOOR``, clamped to the host range. Tap updates
       saturate.
     - ``test=identification``
   * - R6
     - ``x*cos`` reaches 2^28 against a 24-bit sum, and a truncating leak makes
       positive values stick.
     - minor
     - Product shift 15, leak shift 1 to 9, rounded leak, saturating add.
     - model comparison in ``test=workload`` and ``test=identification``
   * - R7
     - Random SRAM contents reach the DAC pins in the first turn.
     - minor
     - Channel enable resets to off and gates kicks and every write-back.
     - four-state reset simulation; gate-level runs from random starts
   * - R8
     - A location-ordered scan chain hops between clock trees and edges.
     - minor
     - Falling-edge flops first, a lockup latch at every change of clock tree.
     - scan shift simulation through every chain
   * - R9
     - Kicks trail their samples, so a capture of the same 512 slots misses the
       last kicks of the turn.
     - minor
     - Each capture word is written at the address of its own bunch.
     - ``test=capture``
   * - R10
     - Top-level nets have no north-south route past a partition.
     - serious
     - Interface pins at the partition's west end, 100 um lane columns, and a
       partition abstract that obstructs TopMetal1 only at its stripes and pins.
     - chip global route; floorplan check in CI
   * - R11
     - The input pad's rise and fall delays use up the 0.6 ns capture spread.
     - serious
     - A delay cell on the rising-edge group's clock leaf, and an input
       transition on the ADC pins.
     - per-lane ADC capture table from extracted timing at both corners
   * - R12
     - A 10 ns scan budget cannot hold against ``core_clk`` in ``func``.
     - serious
     - Scan budgets apply in ``shift`` only. In ``func``, ``test_mode`` and
       ``scan_en`` are held by case analysis and ``scan_out`` is gated by
       ``test_mode``.
     - ``signoff run --early`` and the whole run's timing in both modes
   * - R13
     - The 10 pF board load exceeds every output pad's own capacitance limit.
     - minor
     - Output pad type named for every output, outside pins listed under the
       pad's table range.
     - electrical check at the chip level
   * - R14
     - One DAC clock leaf would drive nine pins.
     - minor
     - Two leaves from one local buffer beside the pads.
     - electrical check; per-lane DAC pin skew table
   * - R15
     - The partition strip left no room for macro halos.
     - minor
     - 20 um halos, a strip of about 1.70 by 0.64 mm, utilization on the area
       left by the SRAMs and halos.
     - floorplan check in CI; first placement's run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After power-up, enable or realignment, the history holds random or
       stale positions, which reach the kick and the LMS for up to four turns.
     - serious
     - A warm-up of four whole turns writes history from valid samples with
       kicks zero and no tap, I or Q write.
     - ``test=warmup``
   * - S2
     - An asynchronous partition reset reaches an SRAM's address and enable
       flops at different times, so a write in flight lands on a wrong word.
     - serious
     - SRAM inputs come from registers with no asynchronous reset. The top sets
       ``core_hold`` two cycles before the reset and clears it two cycles
       after.
     - ``test=resets`` (partition reset near SRAM writes, contents compared)
   * - S3
     - The host link has no flow control, so back-to-back reads overflow both
       FIFOs and responses are matched to the wrong requests.
     - serious
     - At most four unanswered requests, FIFOs of four packets, a dropped
       request sets ``request_overflow``.
     - ``test=host``
   * - S4
     - A break clears the core half of the request FIFO asynchronously while
       the decoder reads it, so a wrong value can be written to a register.
     - serious
     - The break is synchronized into ``core_clk``. The request valid is
       blocked first and the core halves are reset a cycle later.
     - ``test=host`` (breaks swept over the cycles of a packet)
   * - S5
     - Alignment after reset measures only enabled lanes, and every enable
       resets to off.
     - serious
     - Every lane that is out of reset and delivers markers is measured,
       repeated until one lane is measured, with a two-turn time-out.
     - ``test=resets``
   * - S6
     - Nothing records how long a bunch has been excited, so a bunch excited
       late gets a step from a partly settled estimate.
     - serious
     - Two history flag bits hold an age, advanced on tick turns and cleared by
       a host flag write. A step is written only at age 2.
     - ``test=identification``

Review of the release 1.1 ECO
-----------------------------

The plan of the lane error counters' ECO was reviewed the same way before its
scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The released database is filled, so with every released cell locked
       the first new cell finds no legal site, and removing the fillers then
       breaks a placement table that excepts only the removed gates.
     - serious
     - The ECO removes the filler cells, locks the rest, places, routes and
       fills again. The sign-off's ``frozen`` check takes no note of filler
       cells, and the removed gates are excepted in its table with the
       reason.
     - the place stage's report (new cells placed, released cells moved 0)
       and the sign-off's ``frozen`` check
   * - E2
     - A new clock pin on a released leaf delays every released flop on it,
       while the release has 0.000 ns of setup at a borrowing lockup latch,
       +0.055 ns at its least flop and +0.029 ns of flat hold, and locked
       cells cannot be repaired.
     - serious
     - The new flops hang only on new leaf buffers fed from tree nets with a
       load to spare, their arrival set by new delay cells. Every released
       sink's arrival at slow and fast is held to its own slack against the
       release, and each released endpoint's slack and latch borrowing is
       reported as the ECO's budget.
     - run ``eco-budget-1`` (the budget), the own check
       ``eco-checks-arrivals``, and the sign-off's ``slack`` and ``clocks``
       checks and the flat timing and skew checks on the ECO's layout
   * - E3
     - Eight-bit counts saturate in 8.7 us of burst, or after 2.4 hours at one
       error in 10^9, and a count shared with ``clear_status`` ends with any
       clear of the sticky bits.
     - serious
     - Four 16-bit saturating counts, cleared only by the chip reset and
       ``clear_counts``; ``clear_status`` leaves them.
     - ``test=lane_errors``
   * - E4
     - An ``eco_`` prefix on the new registers leaves them unpaired with the
       resynthesized netlist's registers in equivalence.
     - minor
     - The new registers keep the resynthesized names, and only new gates and
       nets take the prefix. The cone stage fails on a name that the
       database holds already.
     - the sign-off's ``equiv`` check of the ECO against the resynthesized
       netlist
   * - E5
     - All new flops in one chain make it 32 flops longer than the others,
       where 1.0 kept the chains within one flop.
     - minor
     - Lane N's 16 counts go into chain N, between two ``core_clk`` flops of
       one leaf in the chain's top segment nearest the response registers.
     - the scan shift simulation through every chain of the ECO's netlist
       and the floorplan and scan check on the ECO's layout
   * - E6
     - The plan quoted only the clock pin slew at typical, while a new leaf
       slews more at slow with the same load.
     - minor, fixed in part
     - The sign-off judges clock pin slew at typical and every corner's slew
       against the electrical limits. Each new leaf drives eight flops from
       the cell of the response registers' own leaves.
     - the sign-off's ``clocks`` and ``electrical`` checks on the ECO's
       layout

Review of the release 1.1 receive-path rules
--------------------------------------------

The amended rules of Bunch schedule (a missing word drops ready, markers of
good parity only, a restarted measured turn) were read the same way, with
the requirements and the plan alone. The cases were worked cycle by cycle,
and some were run in small Icarus benches of the two patched modules. Cases
with more than one fault in a turn, and a late synchronizer resolution in
simulation, were not worked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - An added ADC clock edge writes one extra word, so every later read of
       a ready lane finds a word, with good parity and no marker, one bunch
       off. Up to 511 bunches take a foreign bunch's sample, history, tap
       update and correlation before the marker check at bunch 0 drops the
       lane, and ``LANE_ERRORS`` rises by one.
     - serious
     - None in release 1.1, which repairs lost words only. A check of the
       buffer's occupancy at each read would need a window that the
       synchronizer's one-cycle uncertainty narrows, and it would change the
       join rule (L2). The plan states the slip and its bound of one turn.
     - not covered; listed as a weakness
   * - L2
     - A lane may join with a marker up to seven words old, and the
       measurement takes a lane whose words are whole bunches early. Such a
       lane reads each word more than one ADC period after it arrives, so a
       lost edge leaves the next bunch's word present and the lane slips
       for up to one turn, and its latency differs from the other channels'.
     - serious
     - The plan states that a lost edge shows as a missing word only where
       the lane reads within one ADC period, as every lane of an alignment
       does with the four ADC clocks within one core cycle; the join window
       is unchanged in release 1.1.
     - ``test=receive_faults`` (the missed edge on an aligned lane); the
       early lane is not covered
   * - L3
     - The plan named a waiting lane's marker as the last good marker before
       the bunch-0 read, with no age limit, so after a lost bunch-0 word a
       lane would take the previous turn's marker and go late for the fill.
     - serious
     - The plan states what the lane forgets: markers seen before it dropped
       its ready, before its lane reset ended, before an alignment ended and
       before eight cycles without a write.
     - ``test=receive_faults``, ``test=errors``
   * - L4
     - The two-turn limit for a lane's first marker leaves no margin for one
       marker lost to a parity error when ``realign`` lands just after the
       lane's marker, or when the ADC side starts writing a few cycles into
       the measurement after ``rst_n``.
     - minor
     - The first marker may take three turns.
     - ``test=receive_faults`` (the measurement cases)
   * - L5
     - "First marker" did not say whether the limit still applies after a
       missing closing marker sends the lane back to wait.
     - minor
     - The plan names a lane that has seen no marker since the alignment
       started.
     - ``test=receive_faults`` (the missing closing marker)
   * - L6
     - The latest arrival was not said to be taken modulo the turn, so
       arrivals at 2,047 and 0 read as a plain maximum remove the guard
       cycle.
     - minor
     - The plan says that arrivals are compared modulo one turn, as the
       schedule always did.
     - not covered by a directed case
   * - L7
     - A lane that rejoins starts no warm-up, so for up to three turns each
       bunch's older positions are those from before the gap. The warm-up's
       bunch-0 slots were not said to be scheduled ones.
     - minor
     - None in the partition, whose design release 1.1 keeps; the plan
       states the stale positions and that the warm-up counts scheduled
       bunch-0 slots.
     - not covered; listed as a weakness
   * - L8
     - The plan left open whether lanes drop ready when an alignment starts,
       how the measured lanes join at its end, and whether a lane reset
       during the measurement leaves the lane out.
     - minor
     - The plan states all three as the schedule does them.
     - ``test=alignment`` (every lane held in reset through an alignment);
       the bench's lane model in every run with a ``realign``
