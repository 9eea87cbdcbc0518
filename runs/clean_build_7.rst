Release 1.1 from an empty build folder at 358c769, ended in the chip's first detailed route
=========================================================================================

Run ``clean-build-7`` is ``make signoff FLOW_THREADS=10 JOBS=5`` started on
2026-12-28 at 22:22 UTC from a clean clone of ``358c769`` with an empty
build folder and the locked files beside it.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
   * - ``tfb_channel`` to final
     - 22:22 to 22:31
   * - ``tfb_chip`` floorplan to the balance stage
     - 22:31 to 22:41
   * - global route and its repair (``5_1_grt``)
     - 22:41 to 23:11
   * - shift hold at global route (``5_1_shift``)
     - 23:11 to 23:18
   * - first detailed route (``5_2_route``)
     - from 23:18; ended at about 23:20

The run was ended in the chip's first detailed route, by a process-name
match (``pkill -f flow/route.tcl``) that was meant for a run of the routes'
bad-input test on the same machine and also matched the build's route
stage. make reported ``build/tfb_chip/5_2_route.odb`` as terminated. The
partition's sign-off, which runs beside the chip's layout, had not
finished, so the run gives no sign-off figure.

The flow's first detailed route (flow/route.tcl) did not yet stop on a
route with violations at ``358c769``. The next build, ``clean-build-8``
(runs/clean_build_8.rst), was started from an empty folder at ``00babbe``,
which adds that check, instead of resuming this one.
