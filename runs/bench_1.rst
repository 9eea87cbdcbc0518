Testbench run bench-1
=====================

The chip testbench was run by ``signoff run signoff/tfb_chip.toml --only
lock,design,bench`` on the RTL with ``TAPS`` = 3. Every run is self-checking
against the reference model and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - simulation CPU time
     - verdict
   * - ``test=workload``
     - 2.97 s
     - pass
   * - ``test=latency``
     - 9.76 s
     - pass
   * - ``test=host``
     - 2.79 s
     - pass
   * - ``test=resets``
     - 2.86 s
     - pass
   * - ``test=errors``
     - 1.14 s
     - pass
   * - ``test=identification``
     - 1.79 s
     - pass
   * - ``test=capture``
     - 1.42 s
     - pass
   * - ``test=warmup``
     - 1.65 s
     - pass
   * - ``test=alignment``
     - 1.40 s
     - pass

The checker's own lines::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 120 s
    figures: bench_kicks_per_bunch_clock=1 bench_latency_max_cycles=19.441 bench_latency_spread_ns=0

The runs took 25.8 s of simulation together. The latency of 19.441 core cycles
is the largest over the phase sweep and the lane skews, in zero-delay RTL
simulation, so the pads' own delays are not in it. Coverage, mutants and
gate-level runs were not part of this run.

An earlier version of the testbench hung in ``test=host`` without a verdict for
ten minutes, and a mutant run on that version reported that ``test=host`` did
not pass on the RTL as Yosys reads it. The version in this run passes
``test=host`` on the RTL in 2.8 s. The mutant and gate-level checks have not
been run on it yet.
