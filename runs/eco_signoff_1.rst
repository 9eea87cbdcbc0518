Sign-off of the release 1.1 ECO
================================

Run ``eco-signoff-1`` is ``signoff run signoff/tfb_chip_eco.toml -j 5`` on
the layout of ``eco-route-3`` (``make signoff-tfb_chip_eco`` at commit
``b5bceb1``, 12:14 to 13:59 UTC). The partition's run of the same build,
``channel-signoff-8``, gave ``SIGNOFF PASS`` and stands for the partition at
the ``levels`` check.

.. code-block:: text

   SIGNOFF FAIL tfb_chip-eco1 (not signed off): 27 passed; failed: frozen, drc, record; open: goals; not applicable: lock, rebuilt, faults
   figures: ... power_mw=188.92 period_ns=8.5034 setup_slack_ns=0.042727 hold_slack_ns=0.036507 ...

Passed
------

Equivalence with the resynthesized netlist of the patched RTL (6 of 6,
510 s), the bench on the RTL (19 of 19) and at gate level (22 of 22),
coverage, mutants, crossings, structure, placement, routing, antennas,
grid, IR, LVS (24 of 24), electrical, clocks (25 of 25), power (188.92 mW
against 188.3 mW in 1.0) and slack at every mode and corner: setup +0.043 ns
and hold +0.037 ns on the chip with the partitions by their timing views.

Failed and open
---------------

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause and state
   * - ``frozen``
     - ``3 frozen.except names that match no change: ANTENNA_155,
       ANTENNA_630, FILLER_*``
     - The check takes no note of antenna diodes and filler cells, and an
       except name that matches nothing fails it. The list now holds the 628
       removed gates only; ``signoff run --only frozen`` on the same build
       then passed (6 of 6), with cells added 1,341, removed 628, resized 0,
       moved 0 and nets rerouted 18,663.
   * - ``drc``
     - ``rule/TM2.bR: 1 ... at (1819.94, 3900.34)``
     - The ``core_clk`` trunk runs on TopMetal2 at y 3898 um from x 1433 to
       2206 um, 2.68 um below the core ring, the same marker that
       ``chip-signoff-9`` found. The keep-outs beside the wide TopMetal2
       lines stood through every detailed route of the route stage, and the
       router still laid the trunk there. Not found yet why; in pending.
   * - ``record``
     - ``runs/signoff.csv has no row for tfb_chip-eco1``
     - The configuration's first whole run; its figures are to be recorded
       with ``--record`` on the next whole run. In pending.
   * - ``goals``
     - ``nets_rerouted: 18663 (at most 1900)``
     - Every net is routed again (run ``eco-route-1``); in pending.

The goals on cells added (1,341 against at most 1,420) and moved (0) are
met.
