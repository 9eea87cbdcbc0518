Partition synthesis and strip size
==================================

Runs ``ch-synth-taps4``, ``ch-synth-taps3``, ``ch-synth-3`` and
``ch-place-abc0``, made with ``make channel-synth`` and ``make channel-place``
(ORFS synthesis with ``SYNTH_HIERARCHICAL=1``, ``ABC_AREA=1``, the slow-corner
Liberty and the pads in ``DONT_USE_CELLS``). The first two read the partition
RTL as it stood in the working tree a few minutes before its first commit,
``3e39108``, with ``TAPS`` set on the command line, so their counts may differ
a little from that commit's. The third reads commit ``f000490``, whose ``TAPS``
default is 3.

Cell counts
-----------

Counts are from ``synth_stat.txt``. Buffers are those that ABC leaves, which
the floorplan stage removes before anything is placed. The standard-cell area
at the floorplan includes one tie cell for each reset pin of a flop without
reset.

.. list-table::
   :header-rows: 1

   * - run
     - ``TAPS``
     - cells
     - buffers
     - cells less buffers
     - cell area at the floorplan (um2)
   * - ``ch-synth-taps4``
     - 4
     - 28,704
     - 1,296
     - 27,408
     - 342,949
   * - ``ch-synth-taps3``
     - 3
     - 24,567
     - not counted
     - not counted
     - not run
   * - ``ch-synth-3``
     - 3
     - 24,653
     - 1,151
     - 23,502
     - 311,690

The plan expects 16,000 cells for the partition. With four taps the count is
1.7 times that, and with three taps it is still 1.5 times. The multipliers of
the FIR, the LMS update, the correlator and the output stage are most of it,
and 2,007 flops (1,817 with three taps) add the rest. The locked limit of the
partition allows 32,000 cells, so both counts stand, and the RTL now builds
three taps by default. The chip top gives 17,074 cells less buffers
(18,451 with pads, SRAMs, partitions and 1,245 buffers) against the 12,000 of
the plan.

ABC script
----------

Run ``ch-place-abc0`` repeats ``make channel-place`` at commit ``db60a3b``
with ``ABC_AREA=0``, the speed script, in a copy of the tree, against
``ch-place-3b`` with the area script:

.. list-table::
   :header-rows: 1

   * - run
     - ``ABC_AREA``
     - cells
     - cell area at the floorplan (um2)
     - core height (um)
     - WNS (ns)
     - worst path depth
   * - ``ch-place-3b``
     - 1
     - 24,653
     - 311,690
     - 646.38
     - +0.477
     - 3
   * - ``ch-place-abc0``
     - 0
     - 27,975
     - 343,488
     - 684.18
     - +0.127
     - 23

With the speed script the multiplier paths of the gain and the LMS products
are 22 to 24 cells deep and are the worst paths::

    0.127    23     u_host/gain[6]$_DFFE_PN0P_/Q      u_output/u_gain/lower[24]$_DFF_P_/D

The area script gives fewer cells, a shorter strip and more slack, so it
stays.

Strip size
----------

The history and coefficient SRAMs (784.48 by 191.34 um) lie end to end along
the south edge, flush with the west and east ends, and the estimator SRAM
lies at the east end of the north edge. The width stays at 1700.16 um (3,542
sites), which leaves a gap of 131.2 um between the two south SRAMs for the
clock entry. Each SRAM keeps a 20 um halo on its two sides that face logic,
so the keep-out is 3 x 804.48 x 211.34 = 510,056 um2. For a starting
utilization of 53%, the height is

    (311,690 / 0.53 + 510,056) / 1700.16 = 645.9 um

which rounds up to 171 rows, 646.38 um. The logic band between the south and
north SRAM halos is then 646.38 - 2 x 211.34 = 223.7 um high. With four taps
the same rule gave 699.30 um.

In the run table, a synthesis run's area is the standard-cell area with
ABC's buffers, and the chip's excludes pads, SRAMs and partitions. Nothing
here failed. Synthesis of the trial with three taps was not carried
to a floorplan.
