Chip: the project's own checks, second run
==========================================

Run ``chip-checks-2`` is ``make own-checks`` on the results of
``chip-signoff-2`` (the chip's final netlist and its three SPEF files) and
``channel-signoff-2`` (the partition's), on the routed databases of
``chip-route-3`` and ``ch-route-3``. The bad-input test of the clock check was
then changed and run again alone (see below).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-utilization``
     - pass
     - partition 52.9% at the floorplan and 65.2% routed; chip 22.3% routed;
       2,187 floorplan checks of the partition and 3,333 of the chip pass
   * - ``check-shift-capture``
     - pass
     - the 64 ADC capture flops take SCE from ``scan_en`` through buffers
   * - ``check-finish-fails``
     - pass
     - fill.py refuses the sealed stream and flow/check_sealring.py the
       unsealed one
   * - scan shift simulation
     - pass
     - partition chain 1,817; chip chains 2,617, 2,617, 2,617 and 2,616
   * - four-state reset simulation
     - pass
     - no unknown at any pin or partition port in 12,288 core cycles
   * - flat timing
     - fail
     - func slow: setup -0.796 ns into a scan input of ``u_ch2`` from a lockup
       latch, hold -0.293 ns; func fast: hold -0.499 ns; shift slow: setup
       -0.900 ns at ``scan_out[1]``, hold -0.414 ns; shift fast: hold
       -0.499 ns. Every worst hold is in the host link
   * - ``core_clk`` insertion and skew
     - fail
     - slow: 4.282 to 6.138 ns, skew 1.857 ns; fast: 2.019 to 2.998 ns, skew
       0.979 ns, over 9,259 sinks
   * - lane table
     - pass
     - ADC spread 0.240 ns at most; least margin 0.107 ns (DAC setup, lane 2
       at slow); table in lane_table.rst

The clock groups at slow, against ``chip-checks-1``::

    group            sinks   chip-checks-1 min / max / mean   chip-checks-2 min / max / mean
    top flops         1976   3.945 / 6.106 / 4.381            4.282 / 6.138 / 4.528
    top SRAMs            3   4.112 / 4.382 / 4.216            4.460 / 4.596 / 4.540
    u_ch0 flops       1817   4.209 / 4.416 / 4.358            4.321 / 4.529 / 4.470
    u_ch1 flops       1817   3.880 / 4.087 / 4.029            4.316 / 4.524 / 4.465
    u_ch2 flops       1817   3.854 / 4.061 / 4.003            4.320 / 4.527 / 4.469
    u_ch3 flops       1817   4.097 / 4.305 / 4.246            4.328 / 4.535 / 4.477

The four partitions now lie within 0.02 ns of one another, and the partitions
and SRAMs within 4.32 to 4.60 ns. The skew is held by a few top sinks on
leaves far from the tree: ``lockup_0_in`` (6.138 ns), the core reset
synchronizer (5.453 ns) and the other lockup latches (5.15 to 5.32 ns). The
DAC pin skew of lane 2 fell from -0.889 to 0.555 ns to -0.422 to 0.651 ns, and
its hold margin rose from -0.074 to 0.485 ns.

Bad inputs
----------

Every check failed on its bad input except one: the clock check's test put a
hundred times the capacitance on the clock net into ``u_ch2`` and expected the
latest flop of ``u_ch2`` after the latest top flop. The check itself failed as
it should, with ``u_ch2``'s flops moved from 4.32 to 5.23 ns and later, but the
latest sink was ``lockup_0_in`` at 6.138 ns in both runs. The test now asks for
the earliest flop of ``u_ch2`` to come 0.5 ns after the latest flop of the other
partitions; run alone on the same inputs it passed (5.234 against 4.535 ns),
and the same test on the good input does not hold (4.320 against 4.535 ns).
