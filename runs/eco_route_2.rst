ECO route of every net: antennas and the new cones' setup
=========================================================

With the route of the changed nets alone out of reach (run
``eco-route-1``), the route stage took the wires out of every signal and
clock net and routed the chip again on the ECO's placement, as the
release's last stage did (runs ``eco-route-2``, on the 1.0 database of the
clean run at ``6379abb``, 6 to 8 threads).

Antennas
--------

The global router's antenna repair stopped the session twice with signal 11,
once after the detailed route and once on the global routes:

.. code-block:: text

   [INFO GRT-0012] Found 54 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The database then holds 30,265 instances with ids up to 156,824, since the
filler cells and the old cones were removed; whether that is the cause was
not found. The stage now puts a diode beside each gate pin that the antenna
check reports, legalizes only the diodes, and routes their nets again in the
same session, where the router reads its own wires without fault. The first
detailed route left 43 nets in violation, one round of 45 diodes left 3, and
a second round left none.

Setup of the new cones
----------------------

The routed design missed setup on the ECO's own paths (final report on the
flow's extraction, read at the sign-off's capacitance units):

.. code-block:: text

   final: wns -0.386 ns, tns -2.792 ns, hold -0.004 ns, overflow 0, 29871 cells, 515324 um2
   -0.386   18     u_regmap/request_address[9]$_DFFE_PN0P_/Q   u_regmap/lane_error_count[57]$_DFFE_PN0P_/D
   -0.324   15     u_regmap/request_address[7]$_DFFE_PN0P_/Q   u_regmap/rsp_rdata[27]$_DFFE_PN0P_/D

The path runs through the ``clear_counts`` decode and the count's increment.
Its first gates kept their synthesized size (``nor3_1``, ``nand3_1``) and
drove 30 to 51 fF of routed wire with slews up to 1.06 ns; one ``nor3_1``
took 1.139 ns. The repair stage had judged them on the placement's
estimate, where they met. The new flops' clock arrived at 3.62 to 3.82 ns
at slow against a median of 3.577 ns at the response registers, so the
clock did not cause the miss. The released paths kept their margins
(``kick_read[58]`` +0.010 ns on the flow's extraction).

Fix: the route stage repairs the ECO's own nets on the global routes, with a
setup margin of 0.1 ns, before the detailed route.
