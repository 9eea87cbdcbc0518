Release 1.1 chip layout, second build
=====================================

Run ``chip-route-25`` builds the release 1.1 chip afresh in an empty build
folder, from commit ``7b12516`` with the global-route change of ``4070ae9``
(FLOW_THREADS=8), beside the partition of run ``channel-signoff-12``. It
carries three changes aimed at the misses of ``chip-signoff-14``
(runs/chip_route_24.rst):

- The excitation table's 64 read registers (``exc_sin``, ``exc_cos``,
  ``host_rdata``) are placed beside the table SRAM's output pin of their bit
  after global placement, with the gates ahead of them that drive nothing
  else (flow/tfb_chip/place_moves.tcl).
- Each of the 32 DAC data pads is driven through a ``sg13g2_buf_8`` beside
  its flop.
- A DAC lane whose feed net's driver stands more than 400 um from the lane
  takes the net above that driver, through ``sg13g2_buf_16`` repeaters of its
  own (flow/tfb_chip/clock.tcl). Lanes 0, 1 and 3 took such feeds (1,125,
  541 and 1,039 um from ``clkbuf_6_63_0``, ``clkbuf_6_61_0`` and
  ``clkbuf_6_29_0``); lane 2 kept its feed.

The first try of the global-route stage ended with 3,069 cells of overflow
on TopMetal1 and TopMetal2 (GRT-0116, 2,498 on TopMetal2), where the stage
still gave those layers the 0.15 adjustment that rounds away 26% and 44% of
their tracks. The stage now gives them whole, as the later routes do
(``4070ae9``), and the build went on from the saved tree stage.

The layout before the DAC stage below is runs/chip_route_25.png (the flow's
final picture, cut to 64 colours).

.. list-table::
   :header-rows: 1

   * - stage
     - ``chip-route-24``
     - ``chip-route-25``
   * - place
     - wns +0.011 ns, hold -0.592 ns, 24,649 cells
     - wns +0.028 ns, hold -0.592 ns, 24,593 cells, 393,409 um2; the table
       reads keep 0.90 ns at slow with ideal clocks, and the moved
       registers' paths to the partitions 4.5 ns
   * - tree
     - -
     - wns -0.097 ns (``u_rx_lane3/state[2]`` to ``read_word[5]``, 21
       levels), hold +0.101 ns, 26,749 cells
   * - global route
     - wns -0.082 ns, tns -0.460 ns, hold +0.025 ns, overflow 384
     - wns 0.000 ns, tns 0, hold +0.067 ns, overflow 399, 29,552 cells,
       502,937 um2
   * - detailed route
     - 0 violations
     - 0 violations
   * - first trim pass
     - target 3.704 ns, groups 3.149 to 3.962 ns, 60 groups padded
     - target 4.461 ns, groups 3.197 to 4.662 ns, 252 groups padded, none
       fed anew
   * - second trim pass, on the new route
     - target 3.855 ns, groups 3.502 to 4.472 ns, 132 groups padded
     - target 4.232 ns, groups 3.902 to 4.472 ns, 68 groups padded, none
       fed anew
   * - routes after the trims
     - setup -0.211 ns on the new route before the last repair
     - first: setup +0.037 ns, hold -0.084 ns; second: setup +0.087 ns,
       hold -0.050 ns; after the shift and func repairs and the last route:
       setup 0.000 ns, hold +0.066 ns
   * - final, at the sign-off's units
     - wns -0.104 ns, tns -0.486 ns, hold +0.017 ns, 31,779 cells,
       532,503 um2
     - wns -0.006 ns, tns -0.006 ns, hold +0.051 ns, 31,902 cells,
       530,084 um2

Timing at sign-off
------------------

Run ``chip-timing-1`` is ``signoff run signoff/tfb_chip.toml --only
slack,clocks`` (6 jobs) on the final database of this build, before the
DAC stage below:

.. code-block:: text

   FAIL  slack        41 of 43 items passed, 46 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail output_setup/func/slow_1p08V_125C: -0.16132 ns (at least 0), u_tx_lane0/dac_data[5]$_DFFE_PN0P_/Q to dac_data0[5]; 5 of 35 endpoints miss
   FAIL  clocks       25 of 26 items passed, 88 s
         fail pending/port_skew/func/slow_1p08V_125C/core_clk: nothing fails under the pending row ...: remove the row

- Setup in ``func`` at slow is met at 0.000 ns (``u_ch3/scan_out`` to
  ``lockup_3_out/D``); the excitation table's reads no longer show among
  the misses. Hold at fast is +0.065 ns.
- ``core_clk`` port skew at slow is 0.200 ns (``u_tx_lane3/dac_data[5]`` at
  4.454 ns, mean 4.253 ns), against 0.599 ns on ``chip-route-24``; the
  two pending rows of these items were taken out.
- Output setup at slow misses at five DAC pins, worst -0.161 ns at
  ``dac_data0[5]``. The flop drives its pad's 111 fF with no buffer
  (0.820 ns, slew 0.70 ns, pad 4.93 ns): the buffers that the placement
  stage put at the 32 data pads are gone from the tree stage on. That
  stage's removal of the core reset's spread reported ``Removed 3262
  buffers`` where it had found 224, so it takes out every buffer of the
  placement's repair, which the tree stage's own repair then rebuilds.
  This was not changed here, since it shapes the whole layout; it is a
  listed weakness of the flow.

DAC stage
---------

The stage ``5_4_dac`` (flow/eco.tcl with EDIT=flow/tfb_chip/dac_drive.tcl,
no repair) put a ``sg13g2_buf_8`` beside 26 of the 32 DAC data flops; the
other six pads were driven through repair buffers already. After its new
route of the whole chip the flow's extraction read setup +0.030 ns and hold
+0.066 ns at its own units.

The edit script named its buffers in the variable that flow/eco.tcl saves
its database under, so this run saved the stage as
``dac_data_drive_3_7.odb``. The file was renamed to ``5_4_dac.odb`` outside the flow
and the final stage run on it with the make rule's command outside make; the
script now uses a name of its own (fixed after this run, not run again).

Run ``chip-timing-2`` is the same ``--only slack,clocks`` run on the final
database after the DAC stage:

.. code-block:: text

   FAIL  slack        40 of 43 items passed, 55 s
         fail setup/func/slow_1p08V_125C: -0.026366 ns (at least 0), u_regmap/partition_hold[0]$_DFFE_PN1P_/Q to u_cordic/request_q[2]$_DFFE_PP_/D; 1 of 7404 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.024741 ns (at least 0), scan_in[1] to u_host_link/u_request_fifo/storage[1][1]$_DFFE_PP_/SCD; 1 of 7331 endpoints miss
         fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  clocks       25 of 25 items passed, 108 s

Output setup at every DAC pin is met now, and the clocks check passes. The
stage's new route of the whole chip moved setup in ``func`` from 0.000 ns
to -0.026 ns at one endpoint, and hold in ``shift`` at fast from +0.065 ns
to -0.025 ns at one scan input, and the stage repairs nothing after its
route. Both are in signoff/pending. The final stage's picture was not
drawn: run outside make without the make rule's offscreen display setting, it
stopped at the picture (GUI-0077) after it had written final.odb, which is
the database judged here.
