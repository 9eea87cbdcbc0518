Partition placement
===================

Runs ``ch-place-taps4``, ``ch-place-3a``, ``ch-place-3b`` and ``ch-place-3c``,
each made with ``make channel-place`` on 8 threads: floorplan, macro and pin
placement, scan replacement, grid, then timing-driven global placement, scan
stitching, ``repair_design``, ``repair_timing -setup``, legalization, and a
global route for congestion. Timing is read at ``slow_1p08V_125C`` with
placement parasitics, ideal clocks, 5% derates and 0.25 ns of setup
uncertainty, in the ``func`` mode. ``ch-place-taps4`` read the RTL of the
working tree at commit ``5b4e7dc`` with ``TAPS`` set to 4; the others read
commit ``f000490``, whose default is 3.

Floorplan
---------

The strip is 1700.16 by 646.38 um inside a margin of four sites and one row.
The coefficient and history SRAMs lie on the south edge, mirrored (MX), so that
their pins face north into the logic band. The estimator lies at the east end
of the north edge (R0), its pins facing south into the same band. The north-west
corner above the coefficient SRAM is left to the interface logic beside the west
pins, and the 131 um gap between the south SRAMs carries the clock pin at the
middle of the south edge. The kicks leave on the east edge between the east SRAMs'
halos, and every other pin is on the west edge above the coefficient SRAM.

.. image:: channel_place.png

The picture is the placed partition as ``flow/report.tcl`` draws it with
``save_image`` in run ``ch-place-3c``.

Cause and fix
-------------

With four taps (``ch-place-taps4``) the placement met timing by 0.172 ns. Its
worst paths were the reset recovery checks from ``core_rst_n`` to the kick
registers at the far east end. With three taps (``ch-place-3a``) the strip is
shorter, and the same recovery checks missed::

    -0.006   9      core_rst_n      u_host/cfg_rsp_rdata[20]$_DFFE_PN0P_/RESET_B
    -0.006   9      core_rst_n      u_host/cfg_rsp_rdata[22]$_DFFE_PN0P_/RESET_B

The reset had the 5.1 ns input budget of every other port, and the buffer tree
that drives the 1,817 reset pins across the strip takes nine levels. The reset
now has its own input budget of 4.0 ns, which leaves its tree half the period.
On the top's side, a register near the partition's west edge is estimated to
need about 2.3 ns, the 0.7 ns of skew included. The worst path of ``ch-place-3b`` is
then the estimator's read, from the SRAM's clock-to-output of 6.84 ns through
two repeaters into the read register::

    0.477    3      u_estimator/u_macro/A_DOUT[32]      estimator_read[32]$_DFF_P_/D
    0.706    2      u_estimator/u_macro/A_DOUT[29]      estimator_read[29]$_DFF_P_/D
    0.810    9      core_rst_n      u_host/cfg_rsp_rdata[23]$_DFFE_PN0P_/RESET_B

Global routing, run for the congestion report only, has no overflow::

    Metal2          115998         43781           37.74%             0 /  0 /  0
    Metal3          140466         74937           53.35%             0 /  0 /  0
    Metal4          116718          3408            2.92%             0 /  0 /  0
    Metal5          119812         29093           24.28%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - ``TAPS``
     - core (um)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells
     - area (um2)
   * - ``ch-place-taps4``
     - 4
     - 1700.16 x 699.30
     - +0.172
     - 0.000
     - -0.671
     - 0
     - 31,271
     - 401,732
   * - ``ch-place-3a``
     - 3
     - 1700.16 x 646.38
     - -0.006
     - -0.038
     - -0.671
     - 0
     - 26,997
     - 350,484
   * - ``ch-place-3b``
     - 3
     - 1700.16 x 646.38
     - +0.477
     - 0.000
     - -0.688
     - 0
     - 27,014
     - 350,629
   * - ``ch-place-3c``
     - 3
     - 1700.16 x 646.38
     - +0.477
     - 0.000
     - -0.688
     - 0
     - 27,346
     - 353,055

``ch-place-3b`` has 52.9% utilization at the floorplan and 59.6% once placed,
with scan flops, ties and repair buffers. ``scripts/check_floorplan.tcl``
passes it (2,187 checks), and the one chain holds all 1,817 scan flops.
``ch-place-taps4`` was run twice from the same inputs and gave the same figures
to the last digit. From a clean copy of commit ``c585261``, ``make
channel-place check-floorplan``, the part of CI that these stages serve, took 2
min 11 s on 8 threads and gave the figures of ``ch-place-3b`` again.

``ch-place-3c`` differs only in the scan enable: the ``func`` constraints hold
``scan_en`` by case analysis, so ``repair_design`` had left the port driving
all 1,817 scan flops, and the place stage now repairs that net with the case
analysis lifted (332 more cells). Its ``shift`` slack at the slow corner is
24.513 ns, and its ``func`` figures are those of ``ch-place-3b``.

Not checked
-----------

Nothing is routed, so the run table has no DRC count for these runs. Hold is
not repaired before the clock tree. All 228 endpoints that miss hold in
``ch-place-3b`` are SRAM inputs (``A_DIN``, ``A_BM``, ``A_ADDR``, ``A_REN``),
which need about 1 ns of hold at the slow corner, down to
``u_coefficient/u_macro/A_DIN[58]`` at -0.688 ns. The flow checks the ``shift``
constraints on the placed design (names, endpoints and exceptions), and
``signoff run --early`` passes them, but no ``shift`` timing is reported.
Global routing puts almost no demand on Metal4, and the cause has not been
looked into.
