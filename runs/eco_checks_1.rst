Own checks of the release 1.1 ECO
=================================

Run ``eco-checks-1`` is the project's own checks on the layout of
``eco-route-3`` and on the exports of its whole sign-off run
``eco-signoff-1``, each target of ``make own-checks-eco`` run one at a time
in the same build. The release's budget tables are those of run
``eco-budget-1``, on the exports of the release's own sign-off run
``chip-signoff-10``, since this session's run of the 1.0 sign-off was
stopped (out of memory, see the README's status).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-checks-utilization``
     - pass: 24.3% of the die (23.8% in 1.0); 3,263 of 3,263 top scan flops
       in chains; 3,397 floorplan checks
   * - ``eco-checks-shift-capture``
     - pass: every one of the 64 ADC capture flops takes its scan enable
       from ``scan_en``
   * - ``eco-checks-sim``
     - pass: every chain shifts exactly, lengths 2,633, 2,633, 2,633 and
       2,632 at the top and 1,817 in the partition; no control output unknown
       in 12,288 core cycles after a 160 ns ``rst_n`` on the patched RTL; both
       bad-input tests fail as they must
   * - ``eco-checks-sta``
     - fail: flat hold -0.000 ns at fast in ``func`` and ``shift`` at
       ``u_regmap/lane_error_count[32]/SCD``; flat setup 0.000 ns at slow
       (the borrowing latch); ``core_clk`` skew 0.654 ns at slow and 0.411 ns
       at fast over 9,323 sinks (0.600 and 0.387 ns in 1.0); lane table: ADC
       spread 0.307 ns at most, least margin 0.122 ns (0.096 ns in 1.0); the
       bad-input tests fail as they must
   * - ``eco-checks-finish``
     - pass: fill.py refuses the sealed stream, check_sealring.py the
       unsealed one
   * - ``eco-checks-arrivals``
     - fail: 2 misses of 79,056 sinks compared, both with the kit's
       Liberty at slow; largest change 0.121 ns; 512 sink rows of new flops
       listed apart

The flat checks read the kit's standard-cell Liberty, the sign-off the
flow's (run ``eco-budget-1``), and the kit's gives less slack nearly
everywhere. The two misses of the arrival check:

.. code-block:: text

   miss func_slow_1p08V_125C_kit u_capture/u_kick_capture/u_macro/A_CLK: late arrival 0.0522 ns later, budget 0.0207 ns (capture hold 0.2363, launch setup 0.0207)
   miss func_slow_1p08V_125C_kit u_oscillator/u_table/u_macro/A_CLK: late arrival 0.0326 ns later, budget 0.0260 ns (capture hold 0.1251, launch setup 0.0260)

Both SRAM clocks moved because the route stage routed the clock tree again.
The hold miss is at the first new flop of chain 2, whose scan input follows
the released flop ``u_schedule/state[3]`` directly. At fast the released
flop's clock arrives at 1.355 ns and the new leaf's at 1.692 ns, so the data
at 1.568 ns meets the hold requirement of 1.568 ns with no margin. The route
stage's hold repair on the routed wires saw it at zero and left it. A delay cell ahead of each chain's first new scan input met it in run ``eco-route-4``, at the cost of setup elsewhere, and was not kept. Both misses are in
signoff/pending.
