Release 1.1 chip layout
=======================

Run ``chip-route-24`` continues the build of ``chip-route-23`` from its
saved global-route stage, with the shift stage's and the routed repair's
global routes given TopMetal1 and TopMetal2 whole (commit ``455e412``,
FLOW_THREADS=8). The stages before the global route are those of
``chip-route-23``. The layout is runs/chip_route_24.png.

.. list-table::
   :header-rows: 1

   * - stage
     - ``chip-route-22`` (1.0)
     - ``chip-route-24`` (1.1)
   * - place
     - wns +0.011 ns, hold -0.591 ns, 22,316 cells
     - wns +0.011 ns, hold -0.592 ns, 24,649 cells
   * - global route
     - wns -0.036 ns, tns -0.040 ns, hold +0.057 ns, overflow 168
     - wns -0.082 ns, tns -0.460 ns, hold +0.025 ns, overflow 384
   * - shift repair and route
     - no overflow
     - 639 buffers in 30 nets, 81 hold buffers; no overflow after 5
       iterations
   * - detailed route
     - 172 keep-outs, 0 violations
     - 172 keep-outs, 0 violations
   * - first trim pass
     - target 3.577 ns, groups 3.011 to 3.845 ns
     - target 3.704 ns, groups 3.149 to 3.962 ns, 60 groups padded
   * - second trim pass, on the new route
     - target 3.636 ns, groups 3.364 to 3.885 ns
     - target 3.855 ns, groups 3.502 to 4.472 ns, 132 groups padded
   * - routed repair, ``func``
     - -
     - setup -0.120 ns, nothing changed; setup -0.211 ns on the new route
   * - final, at the sign-off's units
     - wns 0.000 ns, tns 0, hold +0.034 ns, 29,112 cells, 504,753 um2
     - wns -0.104 ns, tns -0.486 ns, hold +0.017 ns, 31,779 cells,
       532,503 um2

Setup
-----

Every setup miss at slow is a read of the excitation table SRAM, to
``u_oscillator/exc_cos`` and ``u_oscillator/host_rdata`` (worst -0.120 ns
on the routed repair's extraction):

.. code-block:: text

   3.686 ^ u_oscillator/u_table/u_macro/A_CLK
  10.465 ^ u_oscillator/u_table/u_macro/A_DOUT[29]   (6.780)
  11.335 ^ u_oscillator/wire8636/X                   (seven buffers, 0.870)
  11.500 ^ u_oscillator/exc_cos[13]$_DFFE_PN0P_/D
  11.816 ^ ...exc_cos[13]$_DFFE_PN0P_/CLK            (clock 3.313 after the edge)
  -0.120   slack (VIOLATED)

The SRAM stands at x = 1,853 um and the registers at about x = 1,050 um,
where their loads, the four partitions' ``exc_`` pins, pull them. The trims
give the SRAM's clock a lead of 0.15 ns on its registers, but after the
routes that followed the second pass the SRAM's clock came 0.37 ns after
theirs. The routed repair found no move (RSZ-0075 on the wire buffers).

In a session of its own on the routed database before the final stage, the
delay cell ahead of the SRAM's clock leaf (``clock_delay_179``, 0.145 ns)
was taken out and the routed repair's stage run on it (flow/eco.tcl, 5
threads): setup +0.070 ns on the standing wires, and -0.007 ns, the chip's
worst at the flow's extraction, after the stage's new route of the whole
chip. The new route moved the worst path by 0.08 ns, as each of this
layout's routes did. The change was not made in the flow.

Clock
-----

After the first trim pass's route, the groups fed from
``clknet_6_29_0_clock_trunk_2_net_regs`` came up to 0.62 ns after the target
(``dac_clock_local_3``, and the leaves of ``u_tx_lane3``'s kick registers):
that net runs from a buffer at (2,028, 1,981) um in the central band to
the transmit lane 3 beside the south-east pads, about 1 mm, and no earlier
tree net lies within the trim's 800 um. Between routes the groups moved by
up to 0.5 ns, against 0.06 ns for padded groups in 1.0. The sign-off's port
skew at slow is 0.599 ns against 0.5 ns, at ``u_tx_lane3/dac_data[4]``
(4.131 ns against a mean of 3.533 ns).

DAC pin
-------

The sign-off's output setup at slow misses at ``dac_data2[2]`` against
``dac_clk2`` (-0.121 ns, where 1.0 kept +0.096 ns at lane 2). Both flops hang
on ``dac_clock_leaf_2_0``; the difference lies after them:

.. code-block:: text

   dac_data[2]/Q   124.0 fF  slew 0.786  0.885 ns   pad 4.988 ns (rise)
   dac_clk/Q        34.0 fF  slew 0.190  0.435 ns   wire7198 0.203 ns, pad 3.860 ns (fall)

The data flop drives its pad's wire unbuffered, below the slew limit, so no
repair took it.

Sign-off
--------

Run ``chip-signoff-14`` is ``make signoff-tfb_chip JOBS=8`` on this build,
from 22:07 UTC, with the locked files beside the checkout. By 23:16 UTC:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 768 s
         fail setup/func/slow_1p08V_125C: -0.049361 ns (at least 0), u_oscillator/u_table/u_macro/A_DOUT[29] to u_oscillator/exc_cos[13]$_DFFE_PN0P_/D; 6 of 7403 endpoints miss
         fail output_setup/func/slow_1p08V_125C: -0.12067 ns (at least 0), u_tx_lane2/dac_data[2]$_DFFE_PN0P_/Q to dac_data2[2]; 1 of 35 endpoints miss
   FAIL  clocks       24 of 25 items passed, 2267 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.5987 ns (at most 0.5), u_tx_lane3/dac_data[4]$_DFFE_PN0P_/CLK at 4.131, mean 3.533
   PASS  bench        20 of 20 items passed, 1561 s
   PASS  gatesim      24 of 24 items passed, 3005 s
   PASS  ir           2 of 2 items passed, 3121 s      (0.60%, 7.17 mV)
   PASS  lvs          24 of 24 items passed, 3838 s

``lock``, ``design``, ``size``, ``structure``, ``equiv``, ``crossings``,
``parasitics``, ``electrical``, ``corners``, ``antenna``, ``constrained``,
``sdc``, ``exceptions``, ``grid``, ``routing``, ``coverage``,
``placement``, ``macros``, ``rtl`` and ``power`` passed too. ``drc``,
``mutants`` and ``record`` had not ended when this record was written;
``record`` compares with runs/signoff.csv, which holds release 1.0's chip
figures. The project's own checks were not run on this layout.

What is open
------------

The layout misses setup on the excitation table's read paths and at one
DAC pin, and its latest clock groups lie in the south-east corner. The
changes that these point to were not made here: the table's read registers
held near the SRAM, or a lead of the table SRAM's clock that survives the
routes; a stronger cell or a buffer at the DAC launch flops; and a feed of
transmit lane 3 that does not cross the band.
