Release 1.1 from an empty build folder
======================================

Two runs of ``make signoff FLOW_THREADS=10 JOBS=5`` started from a clean
clone with an empty build folder and the locked files beside it, on
2026-12-27 and 28.

The flow of both commits differs from the one that made the earlier 1.1
layout (``chip-route-25`` with its repair and clock stages,
runs/chip_repair_3.rst) in three ways:

- Every route of flow/eco.tcl after the first keeps the guides of the route
  before for each net whose pins all lie inside them (``GUIDES``). Only the
  nets that the trims, edits and repairs changed take the fresh global
  route's guides. The earlier layout's repair routes had moved paths that
  no repair touched by up to 0.5 ns.
- The stages after the trims are one stage, ``5_4_eco``. Its shift repair
  puts a buffer beside each DAC data flop (flow/tfb_chip/dac_drive.tcl) and
  keeps 0.15 ns of hold margin, and its func repair keeps 0.5 ns of setup
  margin before the last route. The scan order, request skew and clock
  stages are no longer targets. The stitcher orders synchronizers itself,
  and the clock stage's three named cells made up for trims that had read
  the kit's Liberty, where the flow now reads the platform's.
- ``make signoff`` also runs ``make latency`` and its bad-input test.

Run ``clean-build-4`` (commit ``6f8e5a0``)
------------------------------------------

Started at 22:29 UTC. The partition's sign-off ``channel-signoff-13``
failed on one SRAM data input's hold and another's slew:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 464 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_estimator/u_macro/A_DIN[20] 0.6212 ns (at most 0.5952)
   FAIL  slack        38 of 42 items passed, 464 s
         fail hold/func/fast_1p32V_m40C: -0.002418 ns (at least 0), estimator_wdata[54]$_SDFF_PP0_/Q to u_estimator/u_macro/A_DIN[54]; 1 of 4003 endpoints miss, by 0.002418 ns in all

With the platform's Liberty the partition met setup by 0.53 ns, where the
partition of 1.0 (``channel-signoff-12``, kit's Liberty) met it by 0.244 ns,
but the flow's own final report read hold -0.029 ns where its global route
had read +0.086 ns. The partition has no repair after routing. Its
global-route repair now keeps a hold margin of 0.15 ns and a slew margin of
40% (20% before), and repairs slew again after the hold cells, as the top
already did (``9439313``). The run was stopped at 22:57, with the chip in
its balance stage.

Run ``clean-build-5`` (commit ``9439313``)
------------------------------------------

Started at 22:57 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``tfb_channel`` to GDS and timing views
     - 22:57 to 23:11
     - flow's final: setup +0.524 ns, hold +0.084 ns, 28,765 cells
   * - ``signoff-tfb_channel`` (run ``channel-signoff-14``)
     - 23:11 to 00:01
     - ``SIGNOFF PASS tfb_channel: 30 passed``; setup +0.269 ns, hold
       +0.095 ns, 384,727 um2 of cells, IR drop 0.14%, 23.9 mW
   * - ``signoff run --release`` of the partition (run
       ``channel-release-3``, 5 jobs, beside the chip's flow)
     - 00:02 to 00:30
     - ``SIGNOFF PASS tfb_channel: 30 passed`` with the lock compared
   * - ``tfb_chip`` floorplan to balance stage
     - 23:11 to 23:27
     - place: wns +0.027 ns, 24,586 cells; tree: wns -0.040 ns, hold
       +0.100 ns
   * - global route and its repair
     - 23:27 to 00:12
     - wns 0.000 ns, hold -0.037 ns, overflow 428, 29,536 cells
   * - shift hold at global route, detailed route
     - 00:12 to 00:44
     -
   * - first trims and route (``5_3_trim_route``)
     - 00:44 to 01:11
     - 396 groups from 3.178 to 4.554 ns against 4.309 ns; 29,012 nets
       kept their guides, 1,121 took new ones; setup 0.000 ns, hold
       -0.022 ns on the new route
   * - second trims and route (``5_3_retrim_route``)
     - 01:11 to 01:26
     - 396 groups from 4.059 to 4.651 ns against 4.418 ns, 198 clock nets
       changed; make stopped in the route's fresh global route

The chip after its global-route stage, the last stage whose picture the
flow drew, is runs/clean_build_5_grt.png (cut to 64 colours).

The fresh global route of ``5_3_retrim_route`` ended with overflow on the
two top layers, where that of ``5_3_trim_route`` had none (TopMetal2 usage
1.24% there):

.. code-block:: text

   TopMetal1         301668         23428            7.77%             1 /  5 / 447
   TopMetal2         270038          8784            3.25%             5 /  2 / 1789
   Total          3334154        480304           14.41%             6 /  9 / 2239
   [ERROR GRT-0116] Global routing finished with congestion.

With ``GUIDES`` that route gives guides only to the nets that the trims,
edits or repairs changed (1,121 of 30,133 in the first trim route), and
every other net keeps the guides of the route before, which had no overflow.
Its overflow is therefore allowed, in the fresh route and in the incremental
route after its repair (``0275b9b``). The layout of this run did not reach
its last stage, and the chip was not signed off.

Trial of the later stages on that build
---------------------------------------

Run ``chip-trial-1`` ran the commands of the remaining stages, as make
gives them at ``0275b9b`` with 14 threads, on ``clean-build-5``'s
``5_3_retrim`` database, outside make, to see whether the allowed overflow
routes. It did not. With the overflow allowed, 29,439 nets kept their
guides and 1,074 took new ones, and the detailed route ended its 64
iterations with 589 violations, all but a few of them shorts on Metal4,
Metal5 and TopMetal1 along the west pad ring (x below 500 um, y 1,500 to
3,750 um), between the pad cells or IOVSS and nets that the route's own
repair had made (``net12283``, ``net12297`` and others, none of them in the
input database). The first antenna round's detailed route then stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 589.
   [ERROR DRT-0352] Input route guides are congested.

The change is reverted (``1845b80``), so the flow stops on GRT-0116 as at
``9439313``.

The fresh route's overflow comes from the clock nets, which the chip holds
to TopMetal1 and TopMetal2 (flow/common.tcl). Nets named as clock nets hold
2,634 of the 3,571 guide boxes on those layers in the first trim route. Two fresh global
routes of the ``5_3_retrim`` database, side by side with 4 threads and the
overflow allowed, differed only in the clock nets' layers:

.. list-table::
   :header-rows: 1

   * - clock nets on
     - TopMetal1 overflow
     - TopMetal2 overflow
     - total overflow
   * - TopMetal1 and TopMetal2, as the flow
     - 447
     - 1,789
     - 2,239
   * - Metal3 to TopMetal2
     - 1
     - 0
     - 4 (3 on Metal4, two gcells at y = 2,830 um by the core's west edge)

Run ``chip-trial-2`` ran ``5_3_retrim_route`` once more by hand on that
database, with the clock nets from Metal3 up and the overflow allowed where
``GUIDES`` is given (29,497 nets kept their guides, 1,007 took new ones).
Its detailed route still held 655 violations after 31 of its 64 iterations,
mostly shorts on Metal4 and Metal5, when it was stopped to free the machine;
where they lie was not read, since the router writes its report only at the
end.
The change was not committed.

Not done
--------

- The chip of ``9439313`` did not reach ``5_4_eco``, so that stage, the
  chip's whole sign-off, the project's own checks, the latency run, the
  release runs and the hand-off of a build from an empty folder have not
  been run. Release 1.1 is not signed off and not tagged.
- The cause of the shorts along the west pad ring in both trials is not
  known. Their nets were made by the route's own repair after the global
  route (``repair_design`` with ``-max_wire_length 1000``), and none is in
  the input database.
- The partition's figures above are those of this build's partition, from
  the RTL of 1.0; its layout differs from that of ``channel-signoff-12``,
  which the last finished layout of 1.1 holds.
