Chip placement
==============

Runs ``chip-place-1`` to ``chip-place-8``, each made with ``make chip-place``
on 8 threads from the partition's placed views, then checked with
``make check-floorplan-chip``. Timing is read in the ``func`` mode at
``slow_1p08V_125C`` with placement parasitics and ideal clocks.

Floorplan
---------

The pad ring sets the die. The west and east edges each hold 36 signal pads
and 8 supply pads, the north edge 19 signal pads and 6 supply pads, and the
south edge 12 supply pads. Every pad is 80 by 180 um and keeps 2 um of filler
on each side, so that no supply pad abuts another pad. With 180 um corners, a
70 um bond pad and a 70 um seal ring offset at each end:

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - um
   * - die height
     - 44 x 82 + 2 + 2 x (180 + 70 + 70)
     - 4250.00
   * - die width
     - 25 x 82 + 2 + 2 x (180 + 70 + 70)
     - 2692.00
   * - core
     - die less 320 um of ring and pads and 30 um for the core ring on each
       side, on the site and row grid
     - 1991.52 x 3545.64
   * - partition outline
     - the placed strip and its margins
     - 1704.00 x 653.94
   * - west lane column
     - three quarters of 1991.52 - 1704.00
     - 215.52
   * - east lane column
     - the rest
     - 72.00
   * - host strip
     - under the north pads
     - 60.48
   * - channels
     - between ``u_ch0`` and ``u_ch1``, and ``u_ch2`` and ``u_ch3``
     - 37.80
   * - central band
     - the rest
     - 793.80

The plan's 2.65 by 4.16 mm die and 1.95 by 3.46 mm core had no room for the
fillers beside the pads. On the west edge the pads run from south to north as
one supply pad, lane 3, two supply pads, lane 2, and so on to lane 0 and one
supply pad, so that lane N lies beside partition N. The east edge is the same
for the DAC lanes. The north edge holds the scan inputs, ``scan_en`` and
``test_mode``, the host receive pins, ``core_clk`` between an IO supply pair
in the middle, the host transmit pins, ``rst_n`` and the scan outputs.

``u_ch0`` and ``u_ch1`` are placed R0 north of the band and ``u_ch2`` and
``u_ch3`` MX south of it, so every partition's clock pin and its history and
coefficient SRAMs face the band. The ADC capture SRAM lies under ``u_ch1`` at
the west end, beside the receive lanes, and the kick capture at the east end,
beside the kick pins and transmit lanes, both with pins down. The excitation
table lies above ``u_ch2`` at the east end, pins up. The middle of the band
stays open for the clock trunk. The grid is a core ring on TopMetal1 and
TopMetal2 fed from the supply pads, a TopMetal1 and TopMetal2 mesh at 100.8 um,
Metal5 straps over the band SRAMs, and TopMetal2 straps that drop onto the
partitions' TopMetal1 pins. The top's TopMetal1 stripes stop at the partitions.

.. image:: chip_place.png

The picture is run ``chip-place-8`` as ``flow/report.tcl`` draws it with
``save_image``.

Cause and fix
-------------

``chip-place-1`` stopped at the flow's constraint check::

    Warning: There are 1238 register/latch pins with multiple clocks.
      u_host_link/u_host_reset/stage1$_DFF_PN0_/CLK

Case analysis holds ``test_mode`` low, but the timer keeps the deselected
arc of each test clock mux, so ``core_clk`` reached the ADC and host flops
as well. The ``func`` constraints now disable the muxes' test input arc, with
the reason above the line. The check also named ``dac_clk0`` to ``dac_clk3``
as unconstrained endpoints. They are the sources of the forwarded clocks, and
the flow's check now leaves clock sources out.

In ``chip-place-2`` every DAC data pin missed by about 3.8 ns::

    -3.762   2      u_tx_lane0/dac_data[7]$_DFFE_PN0P_/Q      dac_data0[7]

Before the tree the forwarded clock has no latency, since its master is ideal,
while its data has passed a flop and a pad into 10 pF. The flow now gives each
DAC clock the slow corner's arrival at its pad's input plus the pad's delay as
its source latency, 5% less for the early side, and the DAC pins then pass by
0.06 ns and more. This estimate is the flow's only. The committed constraints
propagate every clock after the tree. The run's congestion report stopped
after 25 rip-up passes and 30 minutes, and two passes on its saved placement
left 4,937 of overflow beside the table SRAM at the band's west end and in the
west lane column. The capture SRAMs and the table then moved as described
above.

``chip-place-3`` missed by 3.78 ns on a scan path::

    -3.780   1      lockup_2_617/Q      u_rx_lane2/capture_high[2]$_DFF_N_/SCD

Chain 2 ran from the host flops straight into the ADC lane 2 flops through a
lockup latch. Those two clocks share no path in the design, so the constraints
bound no crossing between them. Each chain now passes through core flops
between any two other clock branches, so every lockup latch joins a branch to
``core_clk``, whose crossings are bounded.

``chip-place-5`` missed by 0.744 ns inside the shared CORDIC::

    -0.744   12     u_cordic/offered[0]$_DFF_PN0_/Q      u_cordic/x[19]$_DFFE_PP_/D

The request mux that loads ``x`` and ``y`` takes its data from the four
partitions' pins, which are about 3 mm apart from ``u_ch0`` to ``u_ch3``, so
its select spreads over the band. ``repair_timing`` had run before
legalization, which then moved cells by 3.7 um on average and up to 447 um. A
rerun of the global placement of ``chip-place-7`` found 64 cells moved by more
than 50 um, mostly buffers that the timing-driven placer had left over the
partitions (``u_rx_lane0/place9270``, ``u_regmap/place10189``) and that
legalization pushed to the edge of a lane column. The place stage now repairs
timing once more on the legal placement, and ``chip-place-6`` meets timing with
the same path at the top of its list:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - startpoint
     - endpoint
   * - 0.043
     - 15
     - ``u_cordic/offered[0]``
     - ``u_cordic/y[5]``
   * - 0.047
     - 11
     - ``u_cordic/offered[1]``
     - ``u_cordic/x[1]``
   * - 0.062
     - 2
     - ``u_tx_lane0/dac_data[4]``
     - ``dac_data0[4]``
   * - 0.086
     - 15
     - ``u_ch1/cordic_req_valid``
     - ``u_cordic/y[11]``
   * - 0.128
     - 11
     - ``u_ch0/cfg_rsp_valid``
     - ``u_regmap/cfg_response_rdata[49]``

In that run the CORDIC paths and the response select in the register map had
little margin. Registering each partition's request and response at the top
before the select would take them off the cross-chip wire.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells
     - area (um2)
   * - ``chip-place-2``
     - -3.762
     - not read
     - not read
     - 4,937 (2 passes)
     - not read
     - not read
   * - ``chip-place-3``
     - -3.780
     - -124.118
     - -0.389
     - 10,396
     - 22,400
     - 366,614
   * - ``chip-place-4``
     - -2.034
     - -62.737
     - -2.731
     - 10,456
     - 22,406
     - 366,750
   * - ``chip-place-5``
     - -0.744
     - -1.809
     - -0.389
     - 10,116
     - 22,364
     - 366,364
   * - ``chip-place-6``
     - +0.043
     - 0.000
     - -0.389
     - 10,431
     - 22,362
     - 366,362

``chip-place-2`` used partitions with four taps. ``chip-place-4`` set the DAC
clocks' early latency from the fast corner, which left their setup 2 ns short
and their hold figure meaningless; the early side now comes from the slow
corner. From ``chip-place-5`` on, the hold figure leaves out the DAC pins,
whose hold rests on that slow-corner estimate.

Congestion
----------

Overflow is the sum over the global router's congestion report after five
rip-up passes, with a layer adjustment of 0.3. In ``chip-place-6`` it was::

    Metal3          801901        175710           21.91%             4 /  2 / 2623
    Metal5          832307         51046            6.13%             3 /  1 / 1930
    TopMetal2       151789          9659            6.36%             1 /  1 / 4839
    Total          3323077        530842           15.97%            12 / 13 / 10431

On ``chip-place-3``, 98% of the overflow lay in the pad ring, between x = 120
and 320 um on the west side, where the pads leave no capacity: nets bound for
the partitions' west pins left the west lane column and crossed the pads. The
same placement routed with no overflow at an adjustment of 0.05, the
platform's own, and with 1,763 at 0.15, so the demand fitted the raw tracks
but not the reserve that detailed routing needs. Opening TopMetal1 and
TopMetal2 further (0.65 on Metal2, 0.5 on Metal3, 0.15 above) made it worse,
15,059.

The west lane column carries the receive lanes and every bus between the band
and the partitions' west pins. Beside ``u_ch1`` that is about 450 nets: the
146 broadcast nets (``cfg_req_*``, ``exc_*``, ``slot_*``, ``cordic_rsp_*``)
once, and about 150 more for each of ``u_ch1`` and ``u_ch0``. Metal2 and
Metal4 at a 0.3 reserve give 2.9 tracks per micron, so these need about 155
um, while the east column carries only the 68 kick nets and the transmit
lanes. ``chip-place-7`` gives the west column three quarters of the width
beside the partitions, 215.52 um, and the east 72.00 um. Global routing then
has no overflow, and the total demand fell by a quarter as the detours went::

    Metal2          659518        130089           19.72%             0 /  0 /  0
    Metal3          801894        118217           14.74%             0 /  0 /  0
    TopMetal1         210382         12230            5.81%             0 /  0 /  0
    Total          3322673        389011           11.71%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - west / east lane column (um)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - cells
     - area (um2)
   * - ``chip-place-6``
     - 143.52 / 143.52
     - +0.043
     - 0.000
     - -0.389
     - 10,431
     - 22,362
     - 366,362
   * - ``chip-place-7``
     - 215.52 / 72.00
     - +0.062
     - 0.000
     - -0.562
     - 0
     - 22,098
     - 360,253

In ``chip-place-7`` the DAC pins, on the flow's estimate, are the worst
paths, and the worst register path is the excitation table's read into the
oscillator's registers, with 0.709 ns of slack::

    0.062    2      u_tx_lane2/dac_data[2]$_DFFE_PN0P_/Q      dac_data2[2]
    0.709    3      u_oscillator/u_table/u_macro/A_DOUT[25]   u_oscillator/exc_cos[9]$_DFFE_PN0P_/D

The CORDIC and register map paths of ``chip-place-6`` have more than 0.7 ns
now that their wires no longer detour.

Shift mode
----------

From ``chip-place-7`` on, the flow reads the ``shift`` constraints on each
placed design in a session of its own, checks them as it checks ``func``, and
writes the slack. On the placement of ``chip-place-7`` the worst ``shift``
path missed by 318 ns::

    Startpoint: scan_en (input port clocked by core_clk)
      3155   73.263  128.787   24.271   34.423 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
                    546.102  240.330  274.753 ^ u_rx_lane3/capture_high[0]$_DFF_N_/SCE

The ``func`` constraints hold ``scan_en``, ``test_mode`` and ``scan_in`` by
case analysis, so ``repair_design`` took their nets for constants and left the
scan enable's pad driving all 3,155 scan flops. The place stage now lifts that
case analysis for ``repair_design`` and reads the constraints again after it.
The next run (``chip-place-8a``, not kept) missed by 1.08 ns from the lockup
latch after ``u_ch3`` to ``scan_out[3]``: the latch opens at the falling edge
and sat beside ``u_ch3``, 3 mm from its pad on the north edge. The output latch
and the gate behind it now go beside the ``scan_out`` pad, so the long way from
the partition has the whole cycle.

.. list-table::
   :header-rows: 1

   * - run
     - ``shift`` WNS (ns)
     - ``func`` WNS (ns)
     - worst ``func`` path
     - cells
     - area (um2)
   * - ``chip-place-7``
     - -317.931
     - +0.062
     - ``dac_data2[2]``
     - 22,098
     - 360,253
   * - ``chip-place-8``
     - +3.440
     - 0.000
     - ``u_ch3/scan_out`` to ``lockup_3_out/D``
     - 22,675
     - 364,718

In ``chip-place-8`` the worst ``func`` slack is 0.000 ns on the way from
``u_ch3/scan_out`` to the output lockup latch, which is open while ``core_clk``
is low, so the timer lets the path borrow into the latch's open phase. That
path serves only ``shift``. The register paths keep 0.709 ns and the DAC pins
0.062 ns, as in ``chip-place-7``, and global routing still has no overflow.

Not checked
-----------

Nothing is routed, so the run table has no DRC count for these runs. No clock
tree is built, so hold is not repaired and the DAC pins' timing rests on the
flow's estimate. The flow checks the ``shift`` constraints on the placed design
(names, endpoints and exceptions), and ``signoff run --early`` passes them, but
no ``shift`` timing is reported. The partitions enter as the timing views of
their own placement, with ideal clocks inside. The utilization of 17.0% is
cells over the core less macros and SRAM halos.
