Chip placement with the routed partition's views
================================================

Runs ``chip-place-9`` to ``chip-place-13`` placed ``tfb_chip`` again once the
partition's views came from its clock tree and then from its routed database,
each with ``make build/tfb_chip/3_place.odb`` on 8 threads. Timing is the
place stage's own report at ``slow_1p08V_125C`` with ideal clocks at the top.

Cause
-----

With the new views the timing-driven placement stretched the shared CORDIC
along the west lane column. In ``chip-place-10`` the middle 80% of its cells
spanned y = 676 to 2986 um, against a band from 1697 to 2491 um, and every
micro-rotation path crossed several hundred um of wire::

    -3.481   21     u_cordic/offered[1]$_DFF_PN0_/Q     u_cordic/x[4]$_DFFE_PP_/D
    -3.432   31     u_cordic/index[0]$_DFFE_PN0P_/Q     u_cordic/angle[13]$_SDFFCE_PN0P_/D

The rotation registers ``x`` and ``y`` loaded the four partitions' I and Q
straight from their pins, so the placer pulled them towards the partitions.
The earlier record of ``chip-place-6`` had already named this select and the
register map's response select as the paths with least margin.

Fixes
-----

Two RTL changes take the cross-chip wires off those registers without
changing any port's behaviour. The CORDIC now loads an accepted request into
registers of its own, and the rotation registers take it from there in the
cycle after, where they used to take the sign correction of the value that
they had loaded. The register map loads the addressed partition's response in
every cycle through a select held by its request register, since only one
request is outstanding, and the sequencer reads it in the cycle after the
response as before. The testbench passed all its runs on both changes.

A region for the CORDIC (``odb::dbRegion_create``, inclusive and then
exclusive) stopped the global placer with GPL-0305 in both runs: the region's
overflow stayed at 1.98 from the first iteration until the step length
diverged. With the RTL changes alone the timing-driven placement still spread
the CORDIC (``chip-place-12``, WNS -1.335 ns, 9,825 overflow, crowding the west
lane column between y = 200 and 1400 um). The top is therefore placed for wire
length and routability alone, and repair buffers the long nets afterwards.
The partition keeps its timing-driven placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - overflow
     - cells
   * - ``chip-place-10``
     - routed partition's views
     - -3.481
     - -
     - -
     - -
   * - ``chip-place-12``
     - CORDIC and register-map RTL changes
     - -1.335
     - -5.850
     - 9,825
     - 22,771
   * - ``chip-place-13``
     - placement for wire length at the top
     - 0.005
     - 0.000
     - 0
     - 22,318

The worst paths of ``chip-place-13`` are a partition's CORDIC request valid
into the request registers (0.005 ns) and the DAC data pins (0.011 ns).
