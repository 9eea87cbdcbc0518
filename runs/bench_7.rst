Excitation table traffic in the identification run, and mutant 97
==================================================================

The whole sign-off run ``chip-signoff-16`` left one more control mutant of
the chip's testbench uncaught than ``bench-6d`` did:

.. code-block:: text

   survivor 97 (control): ../../var/cache/tfb/s24_build/src/rtl/tfb_oscillator.sv:35: u_oscillator.exc_load stuck at 1

The mutant makes the oscillator load its excitation pair register in every
core cycle instead of once a slot. It is the mutant that release 1.0's draw
numbered 95 (runs/bench_4.rst). The CI run of ``ad5067d``, on the same RTL
and testbench, set it aside by rule (``control: set aside by rule, without
proof, and redrawn: 97``), while in ``chip-signoff-16`` the sign-off's
analysis did not end and left it a survivor.

Cause
-----

The oscillator's table read takes one slot phase, and host accesses to the
table take the other three, so the table's read data changes within a slot
only after a host access. In the cycle after the once-a-slot load, the
mutant's pair is the oscillator's word as in the design, because both load
the same read data in that cycle. The partitions multiply the pair of that
cycle with the slot's sample, and only that product reaches a kick or an
estimate. After a host table access the mutant's pair changes in the other
three cycles of the slot, against the partition port table of Genesee-TFB
interface (Partition ports). No chip pin shows this, and the testbench does
not see the partition ports.

Testbench
---------

patches/excitation_table_tests.patch, applied after the two testbench
patches of release 1.1, adds host traffic on the excitation table to
``test=identification``. In each of the 40 turns in which the run samples
the step rule, the host sends four table reads and two rewrites of a word
with its own value. Half of the accesses go to the word that the oscillator
reads about 64 slots later, and the others to random words. Over the run
this gives 160 reads and 80 rewrites at the 25 MHz host clock, which is
asynchronous to the slots, so every slot phase is met. Every read must
return the loaded word, and every kick, estimate read and step must still
match the model. Before this patch the testbench read the table twice,
words 5 and 511 in ``test=host``, with no channel excited.

tests/cases/table_read_in_oscillator_slot.patch lets a host read issue in
the oscillator's slot phase, where it returns the oscillator's word.
``make -f tests/cases/tb_table_reads.mk check-table-reads-fails`` runs the
bench on a copy of the patched sources with that fault, and passes only if
the identification run fails on a wrong table read.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``bench-7a``: the twelve runs on a copy of the patched sources with
       ``exc_load`` tied high, ``signoff run --only design,bench -j 2``
     - ``PASS bench 20 of 20 items passed``; the identification run made
       its 160 reads and 80 rewrites with 0 errors, so the mutant is not
       caught
   * - ``bench-7b``: ``check-table-reads-fails`` with 2 threads
     - the bench failed as intended, ``FAIL bench 19 of 20 items passed``,
       with only ``test=identification`` failing (40 errors). The other
       eleven runs pass on this fault. The target itself then stopped on
       its own pattern, which did not allow the two spaces after the time
       in the bench's error lines
   * - ``bench-7d``: ``check-table-reads-fails`` again with the corrected
       pattern, 4 threads
     - the target passes: ``FAIL bench 19 of 20 items passed``, the same
       first wrong read, and ``the identification run failed on the table
       read in the oscillator's phase``
   * - ``bench-7c``: ``signoff run signoff/tfb_chip.toml -j 4 --only
       lock,design,bench,mutants,coverage`` on the new testbench
     - ``PASS bench 20 of 20 items passed`` (the runs took 59 s in all),
       ``PASS coverage``, ``PASS mutants``; the verdict is ``SIGNOFF
       PARTIAL`` for the checks left out, with lock not applicable. Mutant
       97 was simulated in every run, passed them all, and was then set
       aside by rule, not caught: ``control: set aside by rule, without
       proof, and redrawn: 97``. The identification run repeated alone on
       the sign-off's mutant build with ``+signoff_mutant=97`` ends in
       ``BENCH PASS`` with its 160 reads and 80 rewrites

The first wrong read of ``bench-7b``:

.. code-block:: text

   ERROR 735490000:  read 108c: read 000000006a6db8e4, expected 00000000ed387e9c under ffffffffffffffff

.. list-table::
   :header-rows: 1

   * - figure
     - ``chip-signoff-16``
     - ``bench-7c``
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants caught, control
     - 18 of 20 (90%), 97 survived
     - 19 of 20 (95%), 97 set aside and redrawn
   * - lines, branches covered
     - 98.1%, 96.4%
     - 98.1%, 96.4%
   * - table reads and rewrites during excitation
     - none
     - 160 and 80

The control figure rose because the sign-off's analysis of mutant 97 ended
in this run and set it aside, not because a run caught it.

Weaknesses
----------

- Mutant 97 stays uncaught by any run. By the reasoning above no host
  sequence within the interface manual shows it at the pins. It shows only
  at the partition's ``exc_sin`` and ``exc_cos`` ports, where the testbench
  has no view and the released RTL has no assertion.
- Rewrites keep each word's value, so a host write that changes the word
  that the oscillator reads in that slot (either value may be broadcast) is
  not run, because the model would have to accept both pairs.
- No run writes ``OSC_PHASE`` while excitation runs.
- The lock check was not applicable in this checkout, which holds no locked
  copies to compare. The locked RTL and sign-off files were compared with
  ``cmp`` instead and are unchanged.
- One seed. The runs were not repeated at gate level here.
