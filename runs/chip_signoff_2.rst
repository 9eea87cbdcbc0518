Chip sign-off, second whole run
===============================

Run ``chip-signoff-2`` is ``signoff run signoff/tfb_chip.toml -j 6 --record``
on the routed, filled and sealed chip of ``chip-route-3`` (commit ``2263b82``,
testbench of ``887e73e``), with the partition's layout and views of
``ch-route-3`` and its passing run ``channel-signoff-2``. It took about 54
minutes, nearly all of it in DRC (3,227 s).

The run ended ``SIGNOFF FAIL``. DRC, gatesim, the DAC output hold and the
port skew in ``shift`` now pass, and failed only on their pending rows, which
named misses that are gone. Those rows have been removed. The misses that
remain are restated in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - ``chip-signoff-1``
     - ``chip-signoff-2``
   * - setup, func, slow
     - -0.809 ns, CORDIC request select
     - -0.255 ns, 18 endpoints, CORDIC request select
   * - hold, func
     - -0.062 ns at two DAC pins (slow)
     - -0.248 ns (slow), -0.445 ns (fast) in the host link
   * - output hold, func (DAC)
     - -0.062 ns
     - met
   * - scan_out setup, shift, slow
     - -0.599 ns
     - -0.861 ns
   * - removal, shift
     - -1.89 ns (slow), -1.73 ns (fast)
     - -0.151 ns (fast), 5 endpoints
   * - hold, shift
     - -0.42 ns (fast)
     - -0.445 ns (fast), -0.358 ns (slow)
   * - port skew, shift
     - 1.62 ns against 1.2 ns
     - met
   * - clock pin slew, typical
     - 1735 ps, 8 pins
     - 440.5 ps, 5 pins, against 150 ps
   * - electrical
     - slew 3.56 ns, 554 fF
     - slew 3.90 ns on nets from the partitions to the CORDIC, 386 fF
   * - constrained
     - port_hold
     - pass
   * - DRC
     - 13 density rules (no fill)
     - pass, 1554 bond-pad markers inside the kit's pad cells not counted
   * - gatesim
     - ``test=alignment``, seed 1
     - every run passes
   * - power (workload)
     - 188.7 mW
     - 189.4 mW
   * - static IR drop
     - 0.61%
     - 0.61% (7.3 mV)
   * - mutants caught, control
     - 96.7%, 100%
     - 96.7%, 100%

Causes of what remains
----------------------

- The CORDIC's request select still gathers the four partitions' I and Q over
  nets of up to 3 mm, and the worst path now starts at the register map's
  partition hold flag. The repair margin of 0.3 ns took it from -0.809 to
  -0.255 ns.
- The host_clk tree has leaf nets of up to 790 fF whose wire puts 0.8 ns of
  skew between leaves after routing, which gives the func hold misses in the
  host link at every corner, the clock-pin slew, the shift removal and most
  of the shift hold misses. The core tree's balance does not yet cover the
  host tree.
- ADC lane 0's test clock was fed from the root of the register tree, since
  no tree net near its mux was early enough, so the lane is clocked early in
  ``shift`` and its write pointer misses hold into its synchronizer.
  ``chip-route-4`` feeds it from the trunk's repeater through delay cells, but
  that layout has not been through sign-off.
- The lockup latches at the end of the chains are clocked up to 0.7 ns after
  the core registers from leaves far from the tree, which costs the scan_out
  setup.
- The partitions' output buffers drive nets of up to 3 mm to the CORDIC, with
  an antenna diode on each, and their slew exceeds the Liberty limit.

The run's verdict::

    SIGNOFF FAIL tfb_chip (not signed off): 25 passed; failed: gatesim, drc, slack, clocks; open: electrical; not applicable: frozen, rebuilt, faults, record
