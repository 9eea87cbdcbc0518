Testbench run bench-4: step writes across host writes, and the request limit
=============================================================================

Run ``bench-4`` is the testbench of commit ``87bef60`` on the RTL of
``6e10152``, checked at both levels with ``signoff run CONFIG -j 4 --only
lock,design,bench,mutants,coverage``. Both runs ended ``SIGNOFF PARTIAL`` with
every checked group passing. The partition's run took 983 s and the chip's
1047 s, one after the other, while other jobs kept the machine's load average
between 10 and 22.

Step writes across host writes
------------------------------

The order of a CORDIC step write and a host write to one estimator word is
free, and the word holds the later one (Genesee-TFB interface, section Requests
that meet). The sweep reads a bunch's I and Q, waits for the CORDIC and then
writes step and phase under a mask that keeps bits 55:53. A host write that
lands between that read and the step write therefore leaves the host's I, Q
and spare bits under a step and phase computed from the word before it. The
checker reset the allowed step and phase to the host's value alone, and took a
step from the new I and Q only at the bunch's next slot, so it rejected both
outcomes.

The checker now keeps, for each bunch, the steps that the sweep may still have
in flight. These come from the I and Q that the word held at its last slot,
before and after the update, and from any host value written since. A host
write then allows its own bits 63:48, each step in flight with the host's
spare bits, and the step from the host's own I and Q. A chip or partition
reset clears the steps in flight. The window assumes that a step lands less
than a turn after its read. The CORDIC serves the four partitions round robin,
one conversion of 20 core cycles at a time (Genesee-TFB plan, section Step
rule), so a step lands within a few conversions.

The alignment run now ends with 128 writes of two frozen estimates in turn to
bunch 203 of channel 0, each read back at once, while the sweep steps that
bunch. In both ``bench-4`` runs the model line reports two such reads::

    model ch0: 41029 kicks checked (1008 nonzero), 0 not predicted, 178 reads checked, 18 accesses next to their slot, 38981 running slots, at most 2 outcomes, 2 late steps read

Probes on copies of the bench, which are not kept, showed the check both ways.
With the previous checker the same run fails at both reads, each a step from
the other estimate under the new spare bits::

    ERROR 2272171000 ch0: read of bunch 203 word 2 returned 5f720000005b8d80, allowed 11600000005b8d80 11600000005b8d80
    ERROR 2307327000 ch0: read of bunch 203 word 2 returned 00b32dc6c0d23940, allowed 22a02dc6c0d23940 22a02dc6c0d23940

With the spare bits of those two reads set back to the earlier word's, the new
checker fails at both (``returned 5fb20000005b8d80`` and ``returned
00732dc6c0d23940``). Chip mutant 11, which changes the CORDIC's result, is
still caught by the checker's estimator reads (``read of bunch 5 word 2
returned 9e14800000800000``).

Request limit
-------------

A request that arrives while four are unanswered is dropped without a
response and sets ``request_overflow``, and a request counts as unanswered
from the end of its frame to the last cycle of its response (Genesee-TFB
interface, section Host link). The host run already sent six reads with the
sixth arriving while four were unanswered. It now also sends one-cycle frames,
the shortest requests, at the shortest spacing of two ``host_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - frames
     - responses
     - ``request_overflow``
   * - eight one-cycle frames
     - four, status ``0x01``
     - set, then cleared by ``clear_status``
   * - four, and a fifth sampled 2 cycles after the first response's last
       cycle
     - five
     - clear
   * - four, and a fifth sampled 6 cycles before that cycle
     - four
     - set, then cleared by ``clear_status``

The bench fails a run in which a fifth frame is not sampled in the cycle it
aims at. The margins of 2 and 6 cycles cover the three input registers, whose
delay the manual places only for the long-frame rule.

Mutants
-------

The draw is that of the last whole runs, ``chip-signoff-6`` and
``channel-signoff-3``. Four chip mutants and two partition mutants that were
first survivors are caught since ``bench-2``, and ``bench-4`` catches them
again. Chip mutant 95 survived in ``chip-signoff-6`` and was set aside by the
sign-off's rule here. Its replacement, 111, is caught.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - before
     - ``bench-4``
     - run that catches it
   * - chip
     - 11
     - bit 7 of the CORDIC's x adder inverted
     - caught
     - caught
     - alignment, full-scale frozen estimates
   * - chip
     - 18
     - bit 0 of the request FIFO's synchronized read pointer inverted
     - survived
     - survived
     - none at the specified clocks
   * - chip
     - 20
     - ``test_mode`` inverted in lane 3's ADC reset synchronizer
     - caught
     - caught
     - host, every lane released in one write
   * - chip
     - 24
     - leak field 0 not raised to 1 in channel 3
     - caught
     - caught
     - workload, leak rotation
   * - chip
     - 95
     - oscillator's ``exc_load`` stuck at 1
     - survived
     - set aside
     - none
   * - chip
     - 102
     - channel 0's ``CH_LEAK`` write enable stuck at 0
     - caught
     - caught
     - host, channel registers read back
   * - partition
     - 14
     - history memory shared in slot phase 2 alone
     - survived
     - survived
     - none
   * - partition
     - 95
     - phase condition of the turn tick inverted
     - caught
     - caught
     - alignment, ages of bunches 0 and 1
   * - partition
     - 101
     - sweep's flag read grant stuck at 1
     - caught
     - caught
     - workload

The rows of the ``bench-4`` mutant lists::

    11,all,caught,test=alignment,"rtl/tfb_cordic.sv:131: bit 7 of 'a[25:17] + b[25:17]' inverted, in the logic of u_cordic.x_sum (Yosys's $add, pin Y, bit 7 of 9)"
    18,all,survived,,"rtl/tfb_sync.sv:12: u_host_link.u_request_fifo.u_sync_read_gray.q[0] inverted (Yosys's $aldff, pin Q, bit 0 of 3)"
    20,all,caught,test=host,"rtl/tfb_reset_sync.sv:22: u_host_link.u_core_reset.test_mode inverted as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_rx_lane3.u_adc_reset_sync.rst_out_n"
    24,all,caught,test=workload,"rtl/tfb_channel_host.sv:113: 'request_wdata[3:0] == 4'd0' stuck at 0, in the logic of u_ch3.u_host.leak_shift"
    95,control,set aside,,rtl/tfb_oscillator.sv:35: u_oscillator.exc_load stuck at 1
    102,control,caught,test=host,"rtl/tfb_channel_host.sv:101: u_ch0.u_host.register_write stuck at 0 as the condition of 'case (request_addr[2:0])', in the logic of u_ch0.u_host.leak"
    111,control,caught,test=identification,"rtl/tfb_regmap.sv:194: the case match for 'ADDRESS_STEP_RANGE: begin' inverted as the condition of 'ADDRESS_STEP_RANGE: begin', in the logic of u_regmap.step_max"

    14,all,survived,,"rtl/tfb_channel.sv:294: phase[3] stuck at 0 in 'phase[2] || phase[3]', in the logic of history_shared"
    95,control,caught,test=alignment,"rtl/tfb_channel.sv:256: phase[3] inverted as the condition of 'end else if (phase[3]) begin', in the logic of current_tick"
    101,control,caught,test=workload,rtl/tfb_channel.sv:307: u_sweep.flags_grant stuck at 1

Three mutants stay open, because no test at the pins can tell them from the
design at the specified clocks.

Chip mutant 18 moves only the write side's full flag of the request FIFO. With
bit 0 of the synchronized Gray read pointer inverted, the flag rises with three
unread entries when the read pointer is odd, and with five when it is even,
which cannot happen. The link drops a request while four are unanswered, and
the core side moves each entry into the FIFO's output register about three
``core_clk`` cycles after it is pushed. A fourth open request is lost only if
it is pushed before the read pointer's synchronizer, two ``host_clk`` cycles,
shows the first one leaving. Pushes are at least two ``host_clk`` cycles
apart, so the three ``core_clk`` cycles must outlast about four ``host_clk``
cycles, which needs ``host_clk`` above about 1.5 times ``core_clk``. The manual
gives 25 MHz against 117.6 MHz. In a probe of the eight-frame burst with
``host_clk`` at 5 ns the mutant lost the fourth accepted frame and the design
did not. At 6, 7 and 10 ns, and at the specified 40 ns, the mutant answered
every frame.

Chip mutant 95 makes the oscillator load its excitation pair register in every
cycle instead of once a slot. The table's read data changes within a slot only
after a host table read. The pair that every partition registers for its
multipliers is the one standing in the cycle after the once-a-slot load, which
is the oscillator's word in both forms. A probe of the workload run with 600
host table reads over 15 turns of running excitation matched every kick with
the mutant on.

Partition mutant 14 lets the history memory serve the shared accesses (host
read, host flag write and sweep flag read) in slot phase 2 alone, where the
design also uses phase 3. Such an access waits at most one slot longer, and
every value read or written is unchanged. Only the time of a host history
response and the pace of the sweep move. The manual gives no response time,
and the time at which a step lands is not fixed (Genesee-TFB plan, section
Step rule), so no test written from them can tell the two apart.

Runs
----

.. list-table::
   :header-rows: 1

   * - level
     - bench simulation
     - lines
     - branches
     - mutants, all and control
     - verdict
   * - partition
     - 40.3 s
     - 98.25% (393 of 400)
     - 95.83% (138 of 144)
     - 29/30, 20/20
     - ``SIGNOFF PARTIAL``
   * - chip
     - 28.3 s
     - 97.93% (1137 of 1161)
     - 95.98% (501 of 522)
     - 29/30, 20/20
     - ``SIGNOFF PARTIAL``

Coverage is unchanged from ``chip-signoff-6`` and ``channel-signoff-3``. The
partition's nine runs took 40.3 s under the load and drew the note that over
40 s makes gatesim and mutants slow. Outside the sign-off, four at a time on
the same machine, the same nine runs took 25.5 s together. The verdict
lines::

    SIGNOFF PARTIAL tfb_channel (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL tfb_chip (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Not run
-------

The changed host and alignment runs were not run at gate level, nor from a
random start, nor from any seed but 1. No layout, timing or equivalence check
was run. The probes named above ran on copies of the bench and count for
nothing in the sign-off.

Weaknesses
----------

* A late step is met twice at seed 1. The count is printed and not enforced,
  so a change of the RTL's timing could leave the case unmet without a
  failure.
* The checker allows a late step only from the I and Q that the word held at
  or after the bunch's last slot. Two host writes to one estimator word less
  than a CORDIC round apart, with the bunch's slot between them, could meet a
  step that the checker rejects. No test writes that close.
* The request limit is tested 6 cycles before and 2 cycles after the first
  response's last cycle, and not at the exact cycle.
* From RTL random starts 9 and 16 the partition's ``step_overrun`` assertion
  fires at 4 ns, because the random start holds the partition reset at 1 with
  no falling edge. It was not run again, and no fix has been made.
* The test that catches chip mutant 20 assumes that four identical lanes
  rejoin in the same turn in zero-delay simulation, which the specification
  does not say.
* The test that catches partition mutant 101 relies on host reads meeting the
  sweep in this run, and must be checked again after any RTL change that moves
  latencies.
