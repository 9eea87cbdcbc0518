Chip sign-off, first whole run
==============================

Run ``chip-signoff-1`` is ``signoff run signoff/tfb_chip.toml -j 8 --record``
on the routed chip of ``chip-route-2``, sealed and not filled, with the
partition's layout and views of ``ch-route-3`` and its passing run
``channel-signoff-2``. The run ended open on the items in signoff/pending.

Passed: lock, design, size, structure, equiv, rtl, placement, antenna,
crossings, bench, parasitics, corners, grid, exceptions, sdc, power, coverage,
routing, macros, ir, mutants and lvs. Equivalence and the RTL comparison hold
the partitions' scan inputs low with the scan enable, because the RTL ties
them to the scan pins and the layout reaches them through the top's chain
segments. The power run keeps ``host_clk`` at its signed-off 25 MHz
(``+host_fixed``) and counts the workload's window.

Failed, with the figures of the run:

.. list-table::
   :header-rows: 1

   * - check
     - worst item
     - cause
   * - slack, setup, func, slow
     - -0.809 ns, 2 endpoints, ``u_cordic/offered`` to ``request_q``
     - the request select of the four partitions' I and Q spans the core
   * - slack, output hold, func, slow
     - -0.062 ns, ``dac_data2[7]``, 4 endpoints
     - DAC lanes 2 and 3 launch up to 62 ps early for the window
   * - slack, shift
     - setup -0.599 ns at ``scan_out[0]``; removal -1.89 ns from ``rst_n``;
       hold -0.42 ns in the host request FIFO
     - the host link's tree is late in ``shift``, and the global-route stage's
       setup repair took back the shift stage's hold cells
   * - electrical
     - slew 3.56 ns on hold cells and 8 edge diodes; 554 fF on one hold cell
     - long nets behind delay cells and diodes, not repaired after routing
   * - clocks
     - clock-pin slew 1735 ps on one host leaf; port skew 1.62 ns in shift
     - a host tree leaf spans about 1 mm; the host link late in shift
   * - constrained
     - ``port_hold``: 32 ADC data pins with hold cut in ``shift``
     - the exception then ran to the capture flops; the constraints now bound
       the pins as asynchronous inputs in ``shift``, and early runs of both
       levels pass ``constrained`` on the result
   * - gatesim
     - ``test=alignment`` from random start seed 1, both netlists
     - no step written for 11 bunches after estimates of up to 2^23; the RTL
       run with that seed passes; cause not found

DRC ran 863 rules with density in 59 minutes and failed only the density
rules: AFil.g, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h and TM2.c, since the
stream is not filled. The run's verdict::

    SIGNOFF FAIL tfb_chip (not signed off): 24 passed; failed: gatesim, drc, slack, clocks, electrical, constrained; not applicable: frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power (workload, 25 MHz host clock)
     - 188.7 mW
   * - static IR drop
     - 0.61% (7.3 mV), limit 2%
   * - lines and branches covered
     - 97.9%, 96.0%
   * - mutants caught
     - 96.7%, control 100%
   * - utilization (sign-off's measure, cells and macros over the core)
     - 74.9%
   * - placed cells of the top
     - 26,706
   * - setup slack, func, slow, through the partitions' views
     - -0.809 ns
   * - cells of the top, synthesis
     - 18,176
