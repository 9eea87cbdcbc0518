Testbench of release 1.1: lane error counts
===========================================

The release 1.1 runs were written from the interface manual (Top registers,
Lane error counts) by someone other than the patch's author, and are kept in
eco/lane_errors_tests.patch, which make applies to the ECO's copy of the
testbench. Run ``bench-5`` is ``signoff run signoff/tfb_chip.toml --only
design,bench,mutants,coverage -j 4`` on a copy of the project with the RTL
patch applied in place.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=counts``
     - each bad-word kind (parity, missing word, marker on another bunch, no
       marker on bunch 0) counted on its own lane only; two and four lanes in
       error in one slot; ``clear_status`` and a break leaving the counts;
       writes to ``0x09`` and a read and write of ``0x0a`` answered ``0x01``
       with the counts kept; a lane reset with bad words on the held lane, a
       partition reset and a ``realign``, each alone in traffic, leaving the
       counts exact; ``clear_counts`` alone, swept over a single bad word in
       32 steps of one core cycle, and in the middle of runs of 96 bad words;
       ``rst_n`` held for its 160 ns minimum clearing the counts, and a read
       of ``0x09`` started at the first ``host_clk`` edge after the release
   * - ``test=saturation``
     - every word of every lane with a parity error for about 131 turns, the
       lanes 256 words apart: sixteen reads judged by the count model on the
       way, 65,535 on the first lanes while the others are below it, 65,535
       on every lane after 600 more bad words and a turn later, then 0 after
       ``clear_counts`` and 1 after one more bad word
   * - ``test=host``
     - as in 1.0, with ``0x09`` now read as a register and ``0x0a`` as the
       first unlisted top address

The checker keeps each lane's bad words by the ``dac_clk`` edge of their slot
and judges every read of ``0x09`` in every run against the words that lie
between the last clear or reset and the read. A read that it cannot judge
fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 of 11 runs pass; ``test=counts`` 1.26 s, ``test=saturation``
       4.20 s; the runs add up to 40.0 s, past the sign-off's 40 s note
   * - coverage
     - lines 97.95% (1146 of 1170), branches 96.02% (506 of 527); every new
       line of ``tfb_regmap`` covered
   * - mutants
     - 29 of 30 caught, control 20 of 20; the one mutant drawn in the count
       logic (bit 6 of the clear's load value) is caught by ``test=counts``;
       the survivor is mutant 18, the FIFO pointer mutant that run
       ``bench-4`` lists as not told apart at the pins

Fourteen hand-made faults of the count logic were run against the new tests
and then removed: wrapping, saturating at 65,534, ``clear_status``, a lane
reset, a partition reset, ``realign`` or a break clearing the counts,
``rst_n`` not clearing them, the clear decoded from bit 2, a write to
``0x09`` taken, one lane counting another's errors, two lanes swapped in the
read data, and ``clear_counts`` clearing the sticky bits. Thirteen failed the
bench. The one that passed is a clear in the same cycle as a bad word leaving
0 instead of 1.

Not decided and not tested
--------------------------

- A clear in the same cycle as a bad word must leave 1. The cycle in which a
  ``COMMAND`` write is decoded is not fixed relative to the pins, so a clear
  that leaves 0 there looks the same as a clear one cycle later. The sweep
  shows only that the outcome changes once and cleanly.
- The model allows a count to rise 16 to 6 core cycles before its slot's
  ``dac_clk`` edge, an assumption of the testbench that the specification
  does not give (the RTL steps 11 cycles before). Reads during a run of bad
  words are range-checked, with a widest range of 14.
- Not tested: bad words on a lane whose partition is in reset, between a
  lane's release and its rejoin marker, during ``rst_n``, with a stopped ADC
  clock, and ``clear_counts`` together with other ``COMMAND`` bits.
- The chip reset was tried at one phase only, seed 1 only, and the new runs
  were not run at gate level in this run (the sign-off's gatesim runs them on
  the ECO's netlist).
