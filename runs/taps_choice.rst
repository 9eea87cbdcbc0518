TAPS choice
===========

The partition was synthesized alone at both accepted values of ``TAPS`` with
Yosys on the slow-corner SG13G2 library (``synth -booth -arith_tree``, ABC with
an 8,503 ps target), before scan replacement and without buffering.

.. list-table::
   :header-rows: 1

   * - figure
     - TAPS = 4
     - TAPS = 3
   * - mapped cells
     - 22,115
     - 18,854
   * - of which flip-flops
     - 1,924
     - 1,732
   * - standard-cell area
     - 299,507 um2
     - 258,136 um2

Three taps come nearer the planned 16,000 cells, and the four-tap area of
0.30 mm2 exceeds the roughly 0.27 mm2 that the planned strip offers at 53%
utilization after three SRAMs and their halos. The multipliers are about 65% of
the area. ``TAPS`` = 3 was therefore chosen as the parameter default. The
memories keep their size, and the coefficient word's fourth tap is kept as
written and not used.

These counts come from a scratch synthesis script that is not part of the
flow. The flow's own counts are in the placement records.
