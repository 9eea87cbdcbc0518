Release 1.1 from an empty build folder: the routes after the clock trims
======================================================================

Run ``clean-build-6`` is ``make signoff FLOW_THREADS=10 JOBS=5`` started on
2026-12-28 at 14:48 UTC from a clean clone of ``b5627bf`` with an empty
build folder and the locked files beside it. It was to find out whether the
chip's second trim route fails as in ``clean-build-5`` (runs/clean_build_4.rst)
and to give that route's input to the work on it. Commits ``ea4c993`` and
``799699b`` were pulled into the clone while it ran. Each changed only
flow/eco.tcl and flow/flow.mk, and each came in before the first stage that
reads them (``5_3_trim_route``). The stages before that one are those of
``b5627bf`` and of every later commit up to ``bf8f27a``.

The run did not finish, and the chip was not signed off. Release 1.1 is
still not signed off.

Partition and the chip up to the first trims
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``tfb_channel`` to final
     - 14:48 to 14:58
     -
   * - ``signoff-tfb_channel`` (run ``channel-signoff-15``)
     - 14:58 to about 15:50
     - ``SIGNOFF PASS tfb_channel: 30 passed``; setup +0.269 ns, hold
       +0.095 ns, 384,727 um2 of cells, 23.9 mW: the figures of
       ``channel-signoff-14``, from the same commit's flow
   * - ``signoff run --release`` of the partition (run
       ``channel-release-4``, 4 jobs, beside the chip's flow)
     - 15:58 to about 16:45
     - ``SIGNOFF PASS tfb_channel: 30 passed`` with the lock compared
   * - ``tfb_chip`` floorplan to balance stage
     - 14:58 to 15:09
     -
   * - global route and its repair
     - 15:09 to 15:42
     -
   * - shift hold at global route, detailed route
     - 15:42 to 16:06
     -
   * - first trims (``5_3_trim_func``, ``5_3_trim``)
     - 16:06
     -

Routes after the trims
----------------------

Three ways of making the routes after the trims were tried on this build.

1. ``ea4c993``, on the first trim route, from 16:07. Only the clock nets
   kept their earlier guides, the fresh route gave the clock nets Metal3
   up, and region adjustments (``set_global_routing_region_adjustment``)
   were to leave one TopMetal track of each routing cell to the kept clock
   guides. The router's report showed TopMetal1 with 17,002,303 tracks of
   resource where it has 301,668: the adjustments, 1,825 of them over
   one another, wrapped its capacity round. A second form, 1,224 runs that
   do not overlap, tried on the same database by global route alone, gave
   3,706,050. The adjustments were taken out (``799699b``) and that route
   was stopped at 16:44, in its repair.
2. ``799699b``, the same without the adjustments, from 16:44. The first
   trim route's fresh global route had no overflow, and its detailed route
   went from 20,348 violations to none in five iterations (1,118 clock nets
   kept their guides, 29,030 nets took new ones). On the new route, func
   setup was -0.873 ns (hold +0.010 ns), on the cordic's request paths
   from ``u_regmap/partition_hold[0]``:

   .. code-block:: text

      eco: routed again, mode func: setup -0.873 ns, hold 0.010 ns, slew misses 46, capacitance misses 40
      Startpoint: u_regmap/partition_hold[0]$_DFFE_PN1P_
      Endpoint: u_cordic/request_i[23]$_DFFE_PP_
                                          -0.873   slack (VIOLATED)

   The second trims measured 396 ``core_clk`` groups from 4.083 to
   4.673 ns against a target of 4.472 ns and changed 214 nets. The second
   trim route's fresh global route, with the clock nets from Metal3 up, had
   5 routing cells of overflow, where ``clean-build-5``'s had 2,239 with
   the clock nets on TopMetal1 and TopMetal2. Its repair on that route's
   estimates then ran from 17:13 without a line of output, on one thread,
   and the run was stopped at 18:22, 69 minutes later, inside it.
3. ``bf8f27a``: every unchanged net keeps its guides again, as in
   ``clean-build-5``; the fresh route gives the clock nets Metal3 up and
   allows its overflow; each changed net's guides are widened by one
   routing cell, and a net that spans up to twelve cells gets its box on
   Metal2 to Metal5 as well; the routes that only follow the trims
   (``REPAIR=0``) repair nothing on the fresh route's estimates; and a route
   that leaves violations stops the flow. Two trials of the first trim
   route, by hand on this build's ``5_3_trim`` database, led to it:

   - ``chip-trial-3`` (8 threads, with the repair on the fresh estimates,
     and 658 of the 1,134 changed nets widened): no overflow in the fresh
     route; the detailed route went from 19,490 violations to none, and
     the antenna rounds ended with none. Func setup on the new route was
     -0.582 ns, on the same cordic path. Its net ``u_cordic/net12024`` is
     new, driven by ``wire12025``, a buffer that the repair on the fresh
     route's estimates had put in, while the path's other nets kept their
     guides.
   - ``chip-trial-4`` (10 threads, the stage as ``bf8f27a`` makes it,
     18:40 to 18:58): 29,490 nets kept their guides and 424 took new
     ones; the detailed route went from 17,891 violations to none in five
     iterations, and the antenna rounds ended with none. On the new route:

     .. code-block:: text

        eco: routed again, mode func: setup 0.000 ns, hold -0.029 ns, slew misses 46, capacitance misses 39

     as ``clean-build-5``'s first trim route gave (setup 0.000 ns, hold
     -0.022 ns) before its second trim route failed.

The stages after the first trim route
-------------------------------------

Run ``chip-trial-5`` ran the next stages by hand on ``chip-trial-4``'s
database, with the commands that make gives them at ``bf8f27a`` and 10
threads, from 18:59.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - result
   * - second trims (``5_3_retrim_func``, ``5_3_retrim``)
     - 18:59 to 19:00
     - 396 ``core_clk`` groups from 4.073 to 4.645 ns against 4.427 ns;
       ``host_clk``, 116 groups from 3.251 to 4.732 ns against 3.482 ns;
       201 nets changed in func and 3 in shift
   * - second trim route (``5_3_retrim_route``), the stage that stopped
       ``clean-build-5``
     - 19:00 to 19:14
     - fresh global route with no overflow (2,239 in ``clean-build-5``);
       29,824 nets kept their guides, 283 took new ones; the detailed route
       went from 18,414 violations to none, and the antenna rounds ended
       with none; setup -0.096 ns, hold -0.022 ns on the new route
   * - ``5_3_eco_shift``
     - 19:14 to 19:15
     - hold in shift from -0.022 to +0.060 ns, 8 cells new or resized
   * - ``5_3_eco``
     - 19:15 to 19:35
     - repaired to setup 0.000 ns before the route; the detailed route
       ended with no violations; on the new route func setup 0.000 ns and
       hold -0.285 ns at fast
   * - ``5_4_eco_shift`` and ``5_4_eco``
     - 19:35 to 19:59
     - shift hold from -0.285 to +0.150 ns (305 cells new, resized or
       moved); func repair to setup 0.000 ns and hold +0.108 ns; 29,785
       nets kept their guides, 1,006 took new ones; the detailed route
       ended with no violations; on the new route func setup 0.000 ns and
       hold +0.140 ns, with 50 slew and 39 capacitance misses in the flow's
       own view, which sign-off has not judged

The hold miss after ``5_3_eco`` is at a scan lockup latch in ``host_clk``,
whose capture clock arrives 0.41 ns after the launching flop's, a spread
that the second trims left in ``host_clk`` (groups from 3.251 to 4.732 ns):

.. code-block:: text

   Startpoint: u_host_link/u_rx/data_stage[1][0]$_DFF_P_
   Endpoint: lockup_1_617 (negative level-sensitive latch clocked by host_clk)
      1.838    1.838   clock network delay (propagated)
      2.246    2.246   clock network delay (propagated)
              -0.285   slack (VIOLATED)

``5_4_eco`` repaired it in shift and in func before its route.

Not done
--------

- No chip of the flow of ``bf8f27a`` reached its final stage: the stages
  after the first trims ran only by hand (``chip-trial-4``,
  ``chip-trial-5``), and make has not run them from an empty folder. The
  chip's sign-off, the own checks, the latency run, ``--release`` at the
  chip, the hand-off and the v1.1 tag have not been run. Release 1.1 is
  not signed off.
- The new check that stops a route with violations has not yet been seen
  to fail: no route since it came in has left a violation.
- Two versions of the routes after the trims (``ea4c993``, ``799699b``)
  were committed and left within the session; neither is the flow now.
