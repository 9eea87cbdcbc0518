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

Repair stages after the DAC stage
---------------------------------

Run ``chip-timing-2``'s setup miss was not on the flow's books: the flow's
stages read the kit's standard-cell Liberty, a later revision with other
delay tables than the flow platform's, which the sign-off's timing reads.
On the DAC stage's database and the flow's own extraction, the kit's
tables read func setup at slow as -0.157 ns and the platform's -0.026 ns,
the sign-off's figure to the picosecond; hold at fast read +0.044 ns and
+0.062 ns. The flow now reads the platform's standard-cell Liberty
(flow/common.tcl, ``5fd3613``), and flow/eco.tcl reports each new route on
its own extraction, where it had reported the global route's estimates.
The stages below ran on the DAC stage's database with that change, with
make told to keep the stages before them as built (``make -o``), since the
Liberty change would otherwise rebuild both levels.

Run ``chip-repair-1`` (``ddcf142``) is the three stages below. Each stage is flow/eco.tcl twice: a hold repair in ``shift`` saved
unrouted, then a setup and hold repair in ``func`` and a new route of the
whole chip (8 threads, about 33 minutes a stage).

.. list-table::
   :header-rows: 1

   * - stage
     - margins (shift hold, func setup)
     - before its repair
     - after its route, at the flow's extraction
   * - ``5_5_eco``
     - 0.08 ns, 0.1 ns
     - shift hold -0.025 ns (6 endpoints repaired); func setup -0.026 ns
       (1 gate sized up)
     - func setup -0.540 ns (``u_cordic/offered[0]`` to
       ``u_cordic/request_i[15]``), hold +0.074 ns
   * - ``5_6_eco``
     - 0.08 ns, 0.2 ns
     - shift hold -0.058 ns (3 buffers); func setup -0.540 ns (11 gates
       sized up)
     - func setup -0.187 ns (``u_regmap/partition_hold[0]`` to
       ``u_cordic/request_q[18]``), hold +0.023 ns
   * - ``5_7_eco``
     - 0.15 ns, 0.5 ns
     - shift hold +0.023 ns (194 endpoints within the margin, ended at
       +0.042 ns); func setup -0.187 ns (74 endpoints within the margin,
       41 gates sized up)
     - func setup +0.099 ns, hold +0.092 ns; 0 routing violations;
       32,584 cells, 542,090 um2

The -0.540 ns path's 537 um net from ``u_cordic/_3267_``
(``sg13g2_a21oi_2``) to its repeater took 0.172 pF on the new route where
the route before gave it 0.118 pF, and the -0.187 ns path had read more
than 0.29 ns on the route before. The cordic's gates on these paths stand
up to 1.7 mm apart (``u_cordic/_3266_`` at y = 3,561 um,
``u_cordic/_3268_`` at y = 1,864 um), many of their long nets are driven by
``sg13g2_buf_1``, and every ECO routes the whole chip again, clock nets
included, so one route to the next moves these paths by up to 0.5 ns and
shift hold by up to 0.14 ns. The last stage's margins of 0.5 ns and
0.15 ns cover that spread on this layout; the spread itself, from the
cordic's placement, is a listed weakness of the flow.

The layout after the last stage, from the final stage's picture cut to 64
colours, is runs/chip_route_25_eco.png.

Run ``chip-timing-3`` is ``signoff run signoff/tfb_chip.toml --only
slack,clocks`` (6 jobs) on the final database after ``5_7_eco``:

.. code-block:: text

   FAIL  slack        42 of 44 items passed, 54 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
         fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   PASS  clocks       25 of 25 items passed, 98 s
   figures: period_ns=8.5034 setup_slack_ns=0.099131 hold_slack_ns=0.092203

Setup in ``func`` at slow is +0.099 ns and hold at fast +0.092 ns in both
modes; setup in ``shift`` at slow is +0.267 ns. The two pending rows were
taken out.

Whole sign-off and own checks of the repaired layout
----------------------------------------------------

Run ``chip-signoff-15`` is ``make signoff-tfb_chip JOBS=8`` on the layout
of ``chip-repair-1`` (sealed and filled stream), with run
``chip-record-12`` (``--only size,placement,routing,power,slack,exceptions,bench,constrained --record``,
4 jobs) beside it, which wrote the layout's figures to runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4917 s
   PASS  lvs          24 of 24 items passed, 4419 s
   PASS  ir           2 of 2 items passed, 3319 s
   PASS  slack        42 of 42 items passed, 1373 s
   PASS  clocks       25 of 25 items passed, 1778 s
   FAIL  record       21 of 22 items passed, 0 s
         fail pending/*: nothing fails under the pending row tfb_chip:record: remove the row
   SIGNOFF FAIL tfb_chip (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every other check passed. The record's pending row was taken out of
signoff/pending once ``chip-record-12`` had written the figures, while
this run was going, and the run had read the list at its start. Power is
191.9 mW, IR drop 0.62%, clock pin slew at typical 138.1 ps.

Run ``chip-checks-16`` is the project's own checks on that run
(``make own-checks``, then the rest with ``make -k``):

.. code-block:: text

   FAIL edges: chain 2 takes falling-edge u_rx_lane3/capture_high\[2\]$_DFF_N_ after a rising-edge flop of its branch
   check_floorplan: 1 faults in 3406 checks of tfb_chip
   FAIL scan-shift tfb_chip: 3 of 4 chains shift exactly, lengths 2635 2635 2634 2635 measured, 3147 cycles
   PASS flat timing: func slow_1p08V_125C setup 0.014, hold 0.127; func fast_1p32V_m40C setup 0.647, hold 0.051; shift slow_1p08V_125C setup 0.267, hold 0.127; shift fast_1p32V_m40C setup 5.710, hold 0.051 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 4.402, skew 0.501; fast_1p32V_m40C insertion 2.041, skew 0.278 (ns)
   PASS lane table: 8 rows; ADC spread 0.209 ns at most, least margin 0.312 ns

The shift-capture, reset and the checks' runs on bad inputs passed too.
The scan fault is the stitcher's, present since the placement stage of
``chip-route-25`` (the floorplan check fails alike on its placed, tree and
routed databases): a run of one clock branch may not end on a
synchronizer's first stage, and the stitcher moved
``u_rx_lane3/u_adc_reset_sync/stage1`` (rising edge) to the front of its
run, ahead of the lane's falling-edge capture flops. In a shift the
falling-edge flop then takes the bit that the rising-edge flop took half a
cycle before, and the chain is one flop short, as the simulation measured.
The stitcher now puts such a flop at the front of the flops of its own edge
(flow/scan_stitch.tcl), and stage ``5_8_scan`` makes the same move on the
routed chip (flow/tfb_chip/scan_order.tcl): on ``5_7_eco``'s database the
floorplan check then passed all 3,406 checks.

Run ``latency-4`` (``make latency`` on ``chip-signoff-15`` and
``channel-signoff-12``) passed: 46 points, every run ``BENCH PASS``, the
netlists' latencies equal the RTL's, and ADC pin to DAC pin at most 20.558
core cycles at the bench's phases and 21.128 at any phase with lanes up to
a core cycle apart (limit 24).

Scan order and last repair
--------------------------

Run ``chip-repair-2`` (``fe45936`` and ``33af58e``, 8 threads for
``5_8_scan``, 7 for the two stages after it, which ran side by side) takes
the layout of ``chip-repair-1`` on through three stages of flow/eco.tcl,
each a ``shift`` repair saved unrouted, then a ``func`` repair and a new
route of the whole chip:

.. list-table::
   :header-rows: 1

   * - stage
     - edit and margins (shift hold, func setup)
     - before its repair
     - after its route, at the flow's extraction
   * - ``5_8_scan``
     - flow/tfb_chip/scan_order.tcl; 0.15 ns, 0.5 ns
     - the edit moved ``u_rx_lane3/u_adc_reset_sync/stage1`` to between
       ``u_rx_lane3/capture_high[7]`` and ``u_rx_lane3/buffer[19]``; shift
       hold +0.092 ns, repaired to +0.151 ns; func setup +0.099 ns
     - func setup -0.093 ns (``u_cordic/offered[0]`` to
       ``u_cordic/request_i[15]``, the path of ``5_5_eco``'s miss), hold
       +0.108 ns
   * - ``5_9_eco`` (taken by the final stage)
     - none; 0.15 ns, 0.5 ns
     - shift hold 0.000 ns, repaired to +0.150 ns; func setup -0.088 ns,
       16 cells new, resized or moved
     - func setup +0.385 ns, hold +0.131 ns; 0 routing violations; 32,768
       cells, 545,605 um2
   * - ``5_9_skew`` (beside ``5_9_eco``, from the same database; not taken)
     - flow/tfb_chip/request_skew.tcl; 0.15 ns, 0.5 ns
     - the edit clocked the 48 cordic request registers through a
       ``sg13g2_dlygate4sd2_1`` each; shift hold repaired to +0.150 ns;
       func setup 0.000 ns
     - func setup +0.124 ns, hold +0.124 ns

On the request path of ``5_8_scan``'s miss the launching register's clock
arrived 0.63 ns after the capturing one's, and the data crossed ten
repeaters and a fanout tree on its way; every gate on it had been sized up
by the earlier repairs. The request registers' outputs keep 2.2 ns of setup
slack or more and their inputs 0.27 ns of hold slack or more, so
``5_9_skew`` was built as the alternative with a later clock for them; a
``sg13g2_dlygate4sd1_1`` had moved that path by 0.18 ns on the same
database in a trial outside the flow. ``5_9_eco``'s route came out with
more setup slack than ``5_9_skew``'s and is the one taken. Both stages rest
on a route that moves these paths by tenths of a nanosecond.

The layout after ``5_9_eco`` is runs/chip_route_25_final.png (the final
stage's picture, cut to 64 colours).

Run ``chip-timing-4`` (``--only slack,clocks``, 6 jobs) on it passed both
checks: setup in ``func`` at slow +0.313 ns, hold at fast +0.131 ns in both
modes, setup in ``shift`` at slow +0.387 ns, port skew 0.407 ns, clock pin
slew at typical 133.6 ps.

Run ``chip-signoff-16`` is ``make signoff-tfb_chip JOBS=8`` on the layout
of ``chip-repair-2``, with ``chip-record-13`` beside it:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1349 s
   PASS  clocks       25 of 25 items passed, 1867 s
   PASS  ir           2 of 2 items passed, 3224 s
   PASS  lvs          24 of 24 items passed, 3676 s
   PASS  mutants      2 of 2 items passed, 4481 s
   PASS  drc          3 of 3 items passed, 4979 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tfb_chip: 31 passed; not applicable: frozen, rebuilt, faults

IR drop is 0.62% (7.40 mV), power 191.9 mW, coverage 98.1% of lines and
96.4% of branches. Mutants: 29 of 30 caught (96.7%) and 18 of 20 in
control (90%); the survivors are mutants 18 and 96 of runs/bench_6.rst and
mutant 97, ``u_oscillator.exc_load`` stuck at 1, which survived in this
draw and has no better test yet (a listed weakness).

Run ``chip-checks-17`` is the project's own checks on it (``make -k
own-checks``):

.. code-block:: text

   check_floorplan: 3406 checks of tfb_chip passed
   PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2635 2635 2635 2635
   PASS flat timing: func slow_1p08V_125C setup 0.259, hold 0.127; func fast_1p32V_m40C setup 0.653, hold 0.051; shift slow_1p08V_125C setup 0.387, hold 0.127; shift fast_1p32V_m40C setup 5.799, hold 0.051 (ns)
   FAIL core_clk flat slow_1p08V_125C: skew above 0.7 ns; insertion 3.562 to 4.316 ns (mean 3.812), skew 0.754 ns over 9332 sinks, earliest u_ch3/estimator_wdata[17]$_DFF_P_/CLK, latest lockup_0_in/GATE_N
   PASS core_clk flat fast_1p32V_m40C: insertion 1.549 to 1.807 ns (mean 1.664), skew 0.258 ns over 9332 sinks
   PASS lane table: 8 rows; ADC spread 0.239 ns at most, least margin 0.313 ns

The shift-capture and reset checks and every check's run on a bad input
passed. ``core_clk`` skew over every sink misses the 0.7 ns limit at slow:
the lockup latch ahead of partition 0 is the latest sink, 0.12 ns after the
next one, and the flops of partitions 2 and 3 are the earliest at 3.562 ns,
where on ``chip-repair-1``'s layout no sink arrived before 3.900 ns and the
skew was 0.501 ns (``chip-checks-16``). Every repair stage routes the clock
nets again with the rest; the cause was not found in this run. A probe of
the partition clock pins' arrivals on the two layouts crashed in the timer
(a property query on a macro pin) and was not run again.

Run ``latency-5`` (``make latency`` on ``chip-signoff-16`` and
``channel-signoff-12``) passed: 46 points, every run ``BENCH PASS``, the
netlists' latencies equal the RTL's, at most 20.562 core cycles pin to pin
at the bench's phases and 21.132 at any phase with lanes up to a core cycle
apart.
