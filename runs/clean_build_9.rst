Release 1.1 from an empty build folder at 8abd349, chip-trial-7 and -8
======================================================================

Run ``clean-build-9`` is ``make signoff FLOW_THREADS=10 JOBS=5`` started on
2026-12-29 at 03:55 UTC from a clean clone of ``8abd349`` with an empty
build folder and the locked files beside it. It holds two changes since
``clean-build-8`` (runs/clean_build_8.rst): the clock trims feed a
register or latch anew only from a net within 200 um of it (``543e409``),
and the unrouted ``shift`` repairs after the trims repair slew and
capacitance on placement estimates, with the test controls freed, and then
hold again (``8abd349``). The partition passed its whole sign-off and
``--release`` again. The chip did not reach its GDS: its last stage
(``5_4_eco``) spent more than 75 minutes in the global router's incremental
update after its repair, and was stopped by hand at 08:20 so that the
session could end between runs. No chip sign-off, own check or latency run
was made on it.

.. image:: clean_build_9_channel_final.png

The partition's routed layout of this run, from the flow's final report.
There is no picture of the chip, whose layout was not finished.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``tfb_channel`` to final
     - 03:55 to 04:09
     -
   * - ``signoff-tfb_channel`` (run ``channel-signoff-17``)
     - 04:09 to 04:43
     - ``SIGNOFF PASS tfb_channel: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults``; the lock was not compared, since no lock
       stood beside the clone; every figure equal to ``channel-signoff-16``
       (setup +0.269 ns, hold +0.095 ns, 384,727 um2 of cells, 23.9 mW)
   * - ``signoff run --release`` of the partition (run
       ``channel-release-6``, 4 jobs, with the lock beside the clone)
     - 04:54 to 05:32
     - ``SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, the lock compared
   * - ``tfb_chip`` floorplan to the balance stage
     - 04:09 to 04:23
     -
   * - global route and its repair (``5_1_grt``), shift hold (``5_1_shift``)
     - 04:23 to 05:14
     - setup 0.000 ns, hold -0.037 ns, 428 routing cells of overflow, as in
       ``clean-build-8``
   * - first detailed route (``5_2_route``)
     - 05:14 to 05:34
     - no violations
   * - first trims, first trim route (``5_3_trim_route``)
     - 05:34 to 05:56
     - ``lockup_1_617 stays late, with no tree net early enough within
       200.0 um``; 29,490 nets kept their guides, 424 took new ones; no
       violations; setup 0.000 ns, hold -0.029 ns
   * - second trims, second trim route (``5_3_retrim_route``)
     - 05:56 to 06:16
     - the latch again stays late and is fed from nothing new; 29,825 nets
       kept their guides, 282 took new ones; no violations; setup
       -0.063 ns, hold -0.022 ns
   * - repair in ``shift`` (``5_3_eco_shift``)
     - 06:16 to 06:18
     - hold: 2 cells; then on placement estimates 14 buffers in 12 nets
       (7 fanout and 5 long-wire misses) and no hold miss left; 24 cells
       new or changed
   * - repair in ``func``, route (``5_3_eco``)
     - 06:18 to 06:46
     - 2 cells in the repair on the extraction; 222 buffers on 205 long
       wires on the fresh global route; 736 nets took new guides; no
       violations; setup -1.028 ns, hold +0.054 ns on the new route
   * - DAC drivers, repair in ``shift`` (``5_4_eco_shift``)
     - 06:46 to 06:47
     - 133 hold buffers; then on placement estimates 9 buffers on 9 long
       wires and 45 more hold buffers; 212 cells new or changed
   * - last repair in ``func``, route (``5_4_eco``)
     - 06:47, stopped at 08:20
     - 84 cells in the repair on the extraction (setup -1.017 to 0.000 ns);
       the fresh global route (10 min 19 s, with congestion); 158 buffers
       on 149 long wires, 68 cells resized and 4 buffers for setup (-0.008 ns
       on the estimates); then ``global_route -end_incremental`` ran from
       about 07:02 in FastRoute's maze routing (``mazeRouteMSMD`` under
       ``updateDirtyRoutes``, read twice from the running process, at 07:55
       and 08:20) on one thread, and had not ended when it was stopped

The figures of the flow's stages are the flow's own, from the logs of the
run. Up to the first trims every figure equals ``clean-build-8``'s.

What the run shows
------------------

- The 200 um reach holds: neither trim fed ``lockup_1_617`` from the
  ``host_clk`` root, so the feed that gave its clock pin 2.37 ns of slew in
  ``clean-build-8`` is not made. Whether its clock pin then meets the slew
  limit, and what its lateness costs, was not measured, since no sign-off
  ran on the chip.
- The ``shift`` stages' new slew and capacitance repair ran, and their
  hold repair after it left no miss on the placement estimates. It did
  not mend the delay-cell chain of ``clean-build-8``, as ``chip-trial-8``
  below shows.
- In ``5_4_eco`` the incremental update of the global route after the
  repair and its legalisation did not end in 78 minutes. The same steps
  ended within the stage's usual time in ``5_3_eco`` of this run and in
  both repair stages of ``clean-build-8``.

chip-trial-7
------------

``chip-trial-7`` ran ``5_4_eco`` again, from a copy of this run's build at
``5_4_eco_shift``, with the incremental update after the repair replaced
by a full global route of the chip with the stage's own settings (50
congestion iterations, congestion allowed), after the legalisation. It was
run by make in a copy of the clone, at 10 threads, with every earlier
stage taken as built (the copy's files given one date).

Result, from the trial's log:

.. code-block:: text

   eco: repaired, mode func: setup 0.000 ns, hold 0.103 ns, slew misses 46, capacitance misses 39
   [INFO RSZ-0038] Inserted 158 buffers in 149 nets.
   [INFO GRT-0303] Global routing runtime = 00:08:58
   eco: 29736 nets keep the guides of build/tfb_chip/5_3_eco.guide, 992 take new ones, widened by a routing cell of 7200
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 14 net violations.
   [ERROR DRT-0352] Input route guides are congested.

The stage started at 07:57. The repair and the fresh global route
repeated ``clean-build-9``'s figures. The full global route after the
repair took 9 minutes where the incremental update had not ended in 78;
the guides were written at 08:21, and the detailed route on them ended
with no violations at 08:29. The antenna round then found 14 nets over the antenna ratio, put
diodes on them, and its detailed route stopped at once with DRT-0352. The
detailed router refuses guides that the global router marks as congested;
the first detailed route had read the written guides, most of them kept
from the route before, while the diode repair routes the changed nets
again in the global router, whose full route of the chip held congestion.
That this is the cause is read from the error and the order of the
steps, and was not traced further. So the change does not finish the
stage either, and it was not committed. The antenna round needs guides
that it can route on; no way to give it them was tried.

chip-trial-8
------------

``chip-trial-8`` ran ``5_4_eco`` again from the same copy at
``5_4_eco_shift``, with ``chip-trial-7``'s full global route after the
repair, and with the written guides of the stage read again after the
diodes are placed, ahead of the antenna round's detailed route. It started
at 08:39, by make as above at 10 threads.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:08:21
   eco: 29736 nets keep the guides of build/tfb_chip/5_3_eco.guide, 992 take new ones, widened by a routing cell of 7200
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 14 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: routed again, mode func: setup 0.000 ns, hold 0.116 ns, slew misses 46, capacitance misses 39
   final: wns 0.000 ns, tns 0.000 ns, hold 0.116 ns, overflow 428, 31823 cells, 532554 um2

The stage ended at 09:11 with no routing violation and no antenna left,
and the final stage followed. These are the flow's own figures on its own
extraction; the slew and capacitance counts are the flow's view, which
``clean-build-8`` showed the same before sign-off failed it on
electrical. Both changes of this trial were committed (``2ee9ce1``). The
trial is not a build from an empty folder: every stage before
``5_4_eco`` was taken from ``clean-build-9``'s build.

``signoff run --only electrical,clocks`` on the trial's final database
(run ``chip-trial-8-electrical``) gave ``electrical`` open, 14 of 19 items,
on the same delay-cell chain as ``clean-build-8``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_host_link/u_request_fifo/hold9928/A 3.279 ns (at most 2.507), ANTENNA_322/A 3.279 ns (at most 2.507)
   fail slew/shift/slow_1p08V_125C: 3 pins over; worst u_host_link/u_request_fifo/hold9928/A 3.279 ns (at most 2.507), ANTENNA_322/A 3.279 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 505.2 fF (at most 300)
   fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 451.4 fF (at most 300)
   fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_host_link/u_request_fifo/hold9668/X 397.6 fF (at most 300)

So ``8abd349`` does not mend that miss. Read on the final database: the net
from ``hold9668/X`` at (560.2, 2835.0) um to ``hold9928/A`` at
(815.5, 2252.9) um and the diode ``ANTENNA_322`` beside it spans 837 um
from pin to pin, which the placement estimates of the ``shift`` stage's
repair did not put over the limit, and it holds 505 fF once routed, about
0.6 fF a micron. Where the route runs was not read. The ``clocks`` part of that run
passed every item of its own, 25 of 26: the clock pin slew at typical is
137.19 ps at most (``u_rx_lane2/capture_high[6]``, against 150 ps), so
``lockup_1_617`` no longer misses it, and the one failed item is the
pending row of that miss, which nothing fails under any more. That row was
removed. ``core_clk`` port skew in ``func`` at slow is 0.116 ns against
0.5 ns, ``host_clk``'s 0.481 ns against 1.2 ns.

Open after this run
-------------------

- No layout of the committed flow at ``543e409`` or later has been
  signed off, so the chip's misses of ``clean-build-8`` (clocks, electrical,
  record) stay in signoff/pending, and a row without a colon there lists
  that ``make signoff`` from an empty folder has not been seen to reach
  the chip's GDS since. The next run is ``make signoff`` from an empty
  folder at ``2ee9ce1`` or later, then ``--record`` on its chip and
  ``--release`` at both levels.
- Why the incremental update after the repair did not end here, when the
  same order ended in ``5_3_eco`` and in ``clean-build-8``, was not found.
  The order (repair, then ``global_route -start_incremental``, the
  legalisation and ``global_route -end_incremental``) is that of the flow
  scripts' own global-route stage. The legalisation before the update
  moved cells 8,013 um in all and one cell 253.5 um, on a global route that
  was allowed its congestion; whether either made the update so slow was
  not measured.
- ``5_3_eco``'s route left setup at -1.028 ns (a ``u_regmap`` to
  ``u_cordic`` request path through new long-wire buffers, read on the
  stage's own extraction), which ``5_4_eco``'s repair brought to 0.000 ns
  on the extraction; how the routed result would have ended is not known.
