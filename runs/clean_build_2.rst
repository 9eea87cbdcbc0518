Release 1.0 rebuilt from an empty build folder, under release 1.1
=================================================================

Run ``clean-build-2`` is a clean checkout of commit ``01233ee`` (release
1.0's RTL, flow and sign-off configuration unchanged since ``cb2fa41``) with
an empty build folder and the locked files beside it, built with FLOW_THREADS=9 and
JOBS=5 on 2026-12-25:

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``make layout`` at ``01233ee``
     - 15:04 to 16:58
     - both levels to GDS; the chip's ``final.v`` and ``final.def`` (its
       header aside) equal those of the clean build of ``cb2fa41`` made at
       09:29 the same day, byte for byte
   * - ``make signoff-tfb_channel`` (run ``channel-signoff-9``)
     - 16:59 to 17:28
     - ``SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
   * - ``make signoff-tfb_chip`` (run ``chip-signoff-12``)
     - 17:28 to 18:17
     - ``SIGNOFF PASS tfb_chip: 31 passed; not applicable: frozen, rebuilt,
       faults``
   * - ``make own-checks`` at ``28337cd`` (run ``chip-checks-16``)
     - 18:24 to 18:34
     - every check passes and every bad-input test fails as it must

``chip-checks-16`` gave the README's figures of release 1.0 again:

.. code-block:: text

   utilization: 65.2% in final (tfb_channel), 52.9% at the floorplan, 23.8% in final (tfb_chip)
   PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2617 2617 2617 2616
   PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, ...
   PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.092; func fast_1p32V_m40C setup 0.581, hold 0.029; shift slow_1p08V_125C setup 1.049, hold 0.092; shift fast_1p32V_m40C setup 6.078, hold 0.029 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 3.939, skew 0.600; fast_1p32V_m40C insertion 1.789, skew 0.387 (ns)
   PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns

The release 1.1 ECO was then built on this database (``eco-route-8``).
