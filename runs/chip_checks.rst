Chip: the project's own checks
==============================

Run ``chip-checks-1`` is ``make own-checks`` on the results of
``chip-signoff-1`` (the chip's final netlist and its three SPEF files) and
``channel-signoff-2`` (the partition's), on the routed databases of
``chip-route-2`` and ``ch-route-3``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-utilization``
     - pass
     - partition 52.9% at the floorplan and 65.2% routed; chip 21.3% routed;
       chains and floorplan rules hold on both routed databases
   * - ``check-shift-capture``
     - pass
     - the 64 ADC capture flops take SCE from ``scan_en`` through buffers; the
       tied enable of tests/cases fails it
   * - scan shift simulation
     - pass
     - partition chain 1,817; chip chains 2,617, 2,617, 2,617 and 2,616, each
       equal to the netlist's count, 512 bits compared behind each; a cut chain
       and a flop without scan enable fail it
   * - four-state reset simulation
     - pass
     - no unknown at any pin or partition port in 12,288 core cycles after a
       160 ns ``rst_n``; the patched kick gate of tests/cases fails it
   * - flat timing
     - fail
     - func slow: setup -0.912 ns at ``u_cordic/request_q[23]``, hold -0.074 ns
       at ``dac_data2[7]``; func fast: setup +0.606 ns, hold -0.012 ns at
       ``u_ch0/u_estimator/u_macro/A_DIN[38]``; shift slow: setup -0.630 ns at
       ``scan_out[0]``, hold -1.953 ns; shift fast: hold -1.785 ns, both at the
       host link's reset synchronizer
   * - ``core_clk`` insertion and skew
     - fail
     - slow: 3.854 to 6.106 ns, skew 2.252 ns; fast: 1.920 to 3.092 ns, skew
       1.172 ns, over 9,259 sinks
   * - lane table
     - fail
     - DAC hold margin -0.074 ns (lane 2) and -0.021 ns (lane 3) at slow; ADC
       spread at most 0.246 ns; table in lane_table.rst

Every timing check also failed on its bad input as it must: twelve delay
cells before a partition register, a clock net into ``u_ch2`` with 100 times
its capacitance, and two delay cells on one capture clock.

The clock groups at slow show where the skew comes from::

    group              sinks   min (ns)   max (ns)  mean (ns)  spread (ns)
    top flops           1976      3.945      6.106      4.381        2.161
    top SRAMs              3      4.112      4.382      4.216        0.269
    u_ch0 flops         1817      4.209      4.416      4.358        0.207
    u_ch1 flops         1817      3.880      4.087      4.029        0.207
    u_ch2 flops         1817      3.854      4.061      4.003        0.207
    u_ch3 flops         1817      4.097      4.305      4.246        0.207

The partitions and SRAMs lie within 0.56 ns of one another, with ``u_ch0``
and ``u_ch3`` about 0.3 ns after ``u_ch1`` and ``u_ch2``. The top's own flops
carry a tail of late branches: the lockup latches into the partitions (up to
6.11 ns), the core reset synchronizer (5.41 ns) and the host link's read side
(5.17 ns). These branches lie along the west lane column, where the tree's
legalized buffers and repair cells sit furthest from their H-tree points. The
flat slack figures include the partitions' own paths, which the chip's
sign-off run times through the partitions' views.
