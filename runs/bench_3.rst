Testbench: the alignment test from a random start
==================================================

In run ``chip-signoff-1`` the gate-level simulation of ``test=alignment``
failed from random start seed 1 on both chip netlists, with 11 bunches of
channels 0 and 1 reading back the step and phase word ``5a00`` that the test
had just loaded. The RTL run with the same seed passed.

Cause
-----

The test loads the flag word of bunch 0 and of its 16 excited bunches only.
``rst_n`` leaves every SRAM word undefined, and Verilator's random start gives
all 512 words of one SRAM the same value, drawn from a hash of the instance
path. The path differs between the RTL (``tfb_chip_tb.dut.u_ch0``) and the
netlists (``tfb_chip_tb.dut.u_u_ch0``), so the same seed is not the same
start. With seed 1 on the netlists, the history SRAMs of both channels start
with every bunch flagged as excited, so the sweep offers 511 and 512 bunches
instead of 17 and 18. A full sweep then takes about 10 turns, and the test
reads the estimator back 3 turns after loading it. The plan allows both: the
SRAM contents are undefined after reset, and a sweep of all 512 bunches takes
up to 20 turns.

The trace of one failing word (netlist, seed 1, channel 1, bunch 434) showed
the sweep writing it at 1592.4 us, the host loading ``5a00ab463e7fffff`` at
1619.7 us, the read at 1744.9 us returning that word, and the next sweep visit
writing the expected ``e813`` at 1766.6 us. Over 300 CORDIC requests seen in
both runs, the RTL and the final netlist gave the same step and phase with the
same latency (20 cycles). The RTL bench fails the same way from seeds 13, 19
and 20.

Change
------

``test_align`` now clears the flag words of bunches 1 to 511 of channels 0 and
1 before loading its bunches, as the plan's host sequence loads the SRAMs
before the enable. The check itself is unchanged. The changed test was run on
the final netlist of ``chip-route-2`` from seeds 1, 2 and 3 and from the
all-ones start, and on the RTL from seeds 1 to 8, 10 to 15 and 17 to 23 and
from no random start, and passed every time. The synthesized netlist was not
run with the change.

Weaknesses found
----------------

- The checker accepts a step write only if it matches the estimator word that
  the host wrote last. The interface allows a step computed from the earlier
  word to land after a host write to the same word (the order is free and the
  word holds the later write). RTL seed 20 met this case before the change.
  The model is stricter than the interface there.
- From RTL random starts 9 and 16, the assertion ``step_overrun`` of the
  partition's sweep fires at 4 ns. The partition reset starts at 1 in the
  random start and sees no falling edge, so the simulator applies it only at
  the first ``core_clk`` edge. This is an artefact of simulating a random
  start, and the sign-off's RTL runs, which use no random start, do not meet
  it. No fix has been made.
