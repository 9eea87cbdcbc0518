Partition sign-off
==================

Run ``channel-signoff-2`` is ``signoff run signoff/tfb_channel.toml -j 6
--record`` on the routed partition of ``ch-route-3`` (the flow of commit
``55cf41b`` with the hold repair of ``dda6ff5``). Its verdict is::

    SIGNOFF PASS tfb_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and it wrote the partition's rows of runs/signoff.csv.

Earlier runs
------------

``channel-signoff-1`` ran on ``ch-route-2`` and failed on two items, which
the flow then mended before ``ch-route-3``:

* ``electrical``: six estimator SRAM outputs drove 76 to 100 fF against their
  64 fF limit, since extraction found more wire than the placement estimate.
  The tree and global-route stages now repair with 40% capacitance and 20% slew
  margins.
* ``electrical:port_buffers``: 145 ports met logic with no buffer between.
  The place stage now buffers every port of the partition, the scan inputs
  included, once the test inputs' case analysis is lifted.

It also failed ``structure`` on three unread inputs, now listed with their
reasons: ``sample_data[14]`` and ``sample_data[15]`` (turn marker and parity,
checked in the receive lane) and ``test_mode``. Its bench, power and mutant
results were not judged, because the testbench was being edited in the same
checkout while it ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - 0.244 ns
   * - hold slack, worst of every mode and corner
     - 0.047 ns (func and shift, fast)
   * - clock latency, slow / fast
     - 1.546 / 0.682 ns
   * - clock skew
     - 0.195 ns
   * - port skew
     - 0.140 ns
   * - power (workload)
     - 23.7 mW
   * - static IR drop
     - 0.14% (1.7 mV), limit 1%
   * - placed cells, cell area
     - 28,744, 384,081 um2
   * - utilization (sign-off's measure, cells and macros over the core)
     - 75.9%
   * - lines and branches covered
     - 98.3%, 95.8%
   * - mutants caught
     - 96.7%, control 100%
   * - router violations, DRC violations
     - 0, 0

The scan shift simulation of the partition's final netlist
(``make scan-shift-channel``) measured its chain at 1,817 flops, equal to the
netlist's count, with 512 bits compared.
