Testbench: DAC hold assertion and the surviving mutants
=======================================================

Run ``bench-2`` is the testbench of commits ``ec38381`` and ``e426d6e``,
checked with ``signoff run --only design,bench,coverage,mutants`` at both
levels on the RTL of ``e924a8b``.

DAC hold assertion
------------------

The constraints hold the DAC data pins to a hold check that starts one core
cycle after the edge that the timer assumes, because the data flops load one
core cycle after each ``dac_clkN`` edge and one before the next. The bench now
reads every ``dac_clkN`` and ``dac_dataN`` pin between ``core_clk`` rising
edges and fails when a data bit changes in a window in which its clock
changed. It counts its checks (157,618 in the workload run) and fails a run in
which a lane was checked fewer times than ``dac_clk0`` fell. A copy of the RTL
with the high byte launched on the clock's falling edge (tests/cases) fails
every run with "changed on the core_clk edge that moved dac_clk"
(``make -f tests/cases/tb_dac_assertion.mk check-dac-assertion-fails``, 3
minutes).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - survivors before
     - caught, all and control, before
     - survivors after
     - caught, all and control, after
   * - chip
     - 11, 18, 20, 24, 102
     - 26/30, 19/20
     - 18
     - 29/30, 20/20
   * - partition
     - 14, 95, 101
     - 29/30, 18/20
     - 14
     - 29/30, 20/20

The two survivors have no test at the pins that the specification allows:

* chip 18, bit 0 of the request FIFO's read-pointer synchronizer inverted,
  only moves the FIFO's full flag, which rises early after an odd number of
  reads. A push is lost only if three requests are unread while every earlier
  one has been answered, which needs a ``host_clk`` far faster than
  ``core_clk``.
* partition 14, history memory shared in slot phase 2 alone, only delays a
  host history access or a sweep flag read by up to one slot, and the
  specification fixes neither that latency nor when a step lands.

Coverage
--------

Lines and branches: chip 97.9% and 96.0% (1137 of 1161, 501 of 522),
partition 98.3% and 95.8% (393 of 400, 138 of 144). The nine runs take 30.3 s
at chip level and 23.1 s at partition level, against 40 s.

Weaknesses
----------

* A checker fault dropped every later outcome of a slot with several allowed
  outcomes after one failed read; it is fixed.
* The model does not follow a bunch's age across a leak change, so the step
  floor is raised during the leak rotation of the workload.
* The test that catches chip mutant 20 assumes that four identical lanes
  rejoin in the same turn in zero-delay simulation; the specification does not
  say which turn a lane rejoins when its release falls near a marker.
* The test that catches partition mutant 101 relies on host reads meeting the
  sweep in this run, and must be checked again after any RTL change that moves
  latencies.
* The workload's power window now starts at 3,100,300 ns, with taps updated on
  7 of 8 bunches.
* ``test=alignment`` fails in gate-level simulation from random start seed 1
  at chip level (``chip-signoff-1``), while the RTL run with the same seed
  passes; it stands in signoff/pending.
