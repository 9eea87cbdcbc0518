Own checks of release 1.1's ECO layout eco-route-18
===================================================

Run ``eco-checks-2`` is ``make own-checks-eco JOBS=5`` in the checkout of
``clean-build-3`` at commit ``0e1b6fd``, 06:22 to 06:38 UTC on 2026-12-26,
on the layout of ``eco-route-18`` and the exports of its sign-off run
``eco-signoff-5``; the release's budget tables come from that build's own
1.0 sign-off ``chip-signoff-13``. Before it, ``views.done`` of the partition
took the time of ``tfb_channel.lef`` (``touch -r``), as a precaution:
the checks' sub-makes do not take make's ``-o`` option, and their dry run
listed the whole chip flow, which a real run does not make again
(runs/clean_build_3.rst).

.. code-block:: text

   utilization: 24.3% in ../tfb_chip_eco/final
   scan: 3263 of 3263 scan flops in chains
   PASS shift-capture: every one of the 64 adc capture flops takes SCE from scan_en through buffers
   PASS scan-shift tfb_chip: chains of 2633, 2633, 2633 and 2632 scan flops; tfb_channel 1817
   PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, 0 pin changes and 0 partition port samples, ...
   PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.092; func fast_1p32V_m40C setup 0.581, hold 0.029; shift slow_1p08V_125C setup 1.049, hold 0.092; shift fast_1p32V_m40C setup 6.078, hold 0.029 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 3.940, skew 0.600; fast_1p32V_m40C insertion 1.789, skew 0.387 (ns), over 9323 sinks
   PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns
   PASS eco compare: every sink within its budget; 79056 sinks compared at 8 mode, corner and Liberty tables, 512 new sinks; largest change 0.0389 ns at u_capture/sample_wdata[49]$_DFFE_PP_/CLK (shift_slow_1p08V_125C_kit); least budget left 0.0201 ns at u_capture/u_kick_capture/u_macro/A_CLK (func_slow_1p08V_125C_kit)
   PASS own checks of the ECO

Every bad-input test of these checks failed as it must (cut chain, flop
without scan enable, unknown kicks, slow register input, delayed partition
clock, delayed capture clock, fill on a sealed stream, stream without a
seal ring). The ECO's flat slack figures equal the release's, to the
picosecond, at each mode and corner (``chip-checks-17``); which endpoints
set them was not read.
