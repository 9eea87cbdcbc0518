Partition macro check
=====================

Run ``ch-macros-1``, made with ``make build/tfb_channel/2_2_macros.odb``, the
first run after the macro stage gained its legality check (every macro inside
the core, on the manufacturing grid, placed and clear of the others). It
failed::

    Error: macros.tcl, 62 illegal macro placement: u_estimator/u_macro lies
    outside the core; u_history/u_macro lies outside the core

The script had asked for the east SRAMs at x = 915.36 um, flush with the east
end of the 1700.16 um core. ``place_macro`` moved them by 0.48 um to bring some
of their pins onto tracks, which put their east edges at 1700.32 um::

    [INFO MPL-0035] Macro u_history/u_macro placed. Bounding box
    (915.840um, 0.000um), (1700.320um, 191.340um). Orientation MX

The SRAMs' signal pins lie on a 0.51 um pitch and the Metal2 tracks on 0.48 um,
so only 11 of 346 pins can be on tracks wherever the macro lies. The stage now
gives ``place_macro -exact``, and the next run placed all three SRAMs legally:

.. list-table::
   :header-rows: 1

   * - run
     - east SRAMs' east edge (um)
     - core's east edge (um)
     - check
   * - ``ch-macros-1``
     - 1700.32
     - 1700.16
     - failed
   * - ``ch-macros-2``
     - 1699.84
     - 1700.16
     - passed

Whether the off-track pins route cleanly is left to detailed routing, which
has not been run.
