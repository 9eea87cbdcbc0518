Sign-off of release 1.1's ECO layout eco-route-18
=================================================

Run ``eco-signoff-5`` is ``signoff run signoff/tfb_chip_eco.toml -j 5 --out
build/signoff/tfb_chip_eco``, the recipe of ``make signoff-tfb_chip_eco``,
in the checkout of ``clean-build-3`` at commit ``0e1b6fd`` (its ECO
configuration and pending list those of ``55a5f58``), 05:28 to 06:29 UTC on
2026-12-26, on the layout of ``eco-route-18``, with the locked files beside
the checkout.

.. code-block:: text

   SIGNOFF PASS tfb_chip-eco1: 32 passed; not applicable: rebuilt, faults

Passed: ``lock``, ``design``, ``size``, ``structure``, ``placement``,
``crossings``, ``equiv``, ``grid``, ``antenna``, ``bench``, ``frozen``,
``coverage``, ``routing``, ``lvs`` (24 of 24), ``power``, ``parasitics``,
``electrical``, ``corners``, ``slack`` (42 of 42), ``clocks``,
``constrained``, ``exceptions``, ``sdc``, ``macros``, ``ir``, ``gatesim``,
``rtl``, ``drc``, ``mutants``, ``levels``, ``goals`` (7 of 7), ``record``
(21 of 21, against the figures of ``eco-signoff-3`` in runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typical / fast
     - 0.000 (the release's borrowing latch) / +0.365 / +0.587 ns
   * - hold, func, fast / typical / slow
     - +0.051 / +0.087 / +0.149 ns
   * - setup, shift, slow; hold, shift, fast
     - +1.068 ns; +0.051 ns
   * - cells added, removed, resized, moved
     - 1,347 (goal at most 1,420), 628, 0, 0 (goal 0)
   * - nets rerouted
     - 2,460 (goal at most 2,600)
   * - placed cells, cell area
     - 29,833; 515,226 um2 (504,753 in 1.0)
   * - wire
     - 3,582,026 um (3,483,148 in 1.0)
   * - clock pin slew at typical, port skew
     - 111.3 ps; 0.443 ns
   * - static IR drop
     - 7.28 mV, 0.61%
   * - power (workload)
     - 188.96 mW (188.28 in 1.0)
   * - lines, branches covered; mutants caught, in control
     - 97.9%, 96.0%; 96.7%, 100%

The notes of the run are those of the release's sign-off runs: the DRC does
not count 1,554 markers inside black boxes where a bond pad meets its I/O
cell; the partition, the SRAMs and the pads are black boxes to DRC and LVS,
the partition passed in its own run; the equivalence holds the scan inputs
low; 30 of 11,242 compare points of the RTL check rest on 20,000 random
cycles; mutant 18 (the request FIFO's read pointer synchroniser) survives
as in runs/bench_4.rst and runs/bench_5.rst.

Recorded figures
----------------

Run ``eco-record-1`` is ``signoff run signoff/tfb_chip_eco.toml -j 4 --only
size,placement,routing,power,slack,exceptions,bench,constrained --record``
on the same build and layout, 06:40 to 07:01 UTC: every check it ran passed,
and it wrote the 19 figures of ``tfb_chip-eco1`` to runs/signoff.csv in
place of those of ``eco-signoff-3`` (cell area 515,226 um2, hold +0.051139
ns, power 188.955 mW, 3,582,030 um of wire; the others unchanged).

Release run
-----------

Run ``eco-release-1`` is ``signoff run signoff/tfb_chip_eco.toml --release
-j 5 --out build/signoff/tfb_chip_eco_release`` on the same build and
layout, at ``0e1b6fd`` with the locked files beside the checkout, 06:29 to
07:20 UTC:

.. code-block:: text

   SIGNOFF PASS tfb_chip-eco1: 32 passed; not applicable: rebuilt, faults

Its ``record`` check read runs/signoff.csv as ``eco-record-1`` had left it
in that checkout, the file committed in ``044af3b``.
