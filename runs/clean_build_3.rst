Release 1.0 from an empty build folder, and release 1.1's ECO on it
===================================================================

Run ``clean-build-3`` is a clean checkout of commit ``26ab587`` in a folder
of its own, with an empty build folder and the locked files beside it
(``rsync -rl --exclude pending`` of the lock), on 2026-12-26. It is not one
``make signoff`` of a single commit: the checkout was fast-forwarded while
it ran, and the run was stopped and finished by hand, as the table says.
Every fast-forward changed only the ECO's route stage scripts, the ECO's
sign-off configuration and pending list, run records and documents; none of
them is read by the 1.0 flow or its sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - commit
     - result
   * - ``make signoff FLOW_THREADS=9 JOBS=5`` started
     - 02:35
     - ``26ab587``
     - 1.0's synthesis and flow of both levels, and the ECO's synthesis
   * - ``tfb_channel`` to GDS; ``signoff-tfb_channel`` (run
       ``channel-signoff-10``)
     - 02:35 to 02:45; 02:45 to 03:11
     - ``26ab587``
     - ``SIGNOFF PASS tfb_channel: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
   * - fast-forwards during the chip's flow
     - 03:01, 03:24, 04:26
     - ``8573e7d``, ``bde20e2``, ``c5de449``
     - the route stage's placement among the held wires
       (``eco-route-15``, ``eco-route-16``), the goal of rerouted nets and
       the pending rows
   * - ``tfb_chip`` to GDS; ``signoff-tfb_chip`` (run ``chip-signoff-13``)
     - to 04:22; 04:22 to 05:18
     - ``c5de449``
     - ``SIGNOFF PASS tfb_chip: 31 passed; not applicable: frozen, rebuilt,
       faults``; the chip's ``final.v`` and ``final.def`` (header aside)
       equal those of the clean build of ``cb2fa41``
   * - the ECO's stages to its stream, in the same make run
     - 04:22 to 04:37
     - ``bde20e2`` scripts
     - the layout of ``eco-route-16`` again, line for line in its stage
       messages; never signed off
   * - make stopped (``kill -9`` of its two make processes; the chip's
       sign-off ran on to its end)
     - 04:59
     - 
     - ``eco-signoff-4`` had found the held wire written as one path on that
       same layout
   * - ``make eco FLOW_THREADS=9 JOBS=5 -o build/tfb_channel/views/views.done``
       (run ``eco-route-18``)
     - 05:01 to 05:28
     - ``236df5b``
     - the ECO from its route stage on; ``final.def`` equal byte for byte to
       that of ``eco-route-17``
   * - ``make own-checks JOBS=5 -o build/tfb_channel/views/views.done`` (run
       ``chip-checks-17``)
     - 05:28 to 05:40
     - ``0e1b6fd``
     - every own check of 1.0 passes, and every bad-input test fails as it
       must
   * - ``signoff run signoff/tfb_chip_eco.toml -j 5 --out
       build/signoff/tfb_chip_eco``, the recipe of ``signoff-tfb_chip_eco``
       (run ``eco-signoff-5``)
     - 05:28 to 06:29
     - ``0e1b6fd``
     - ``SIGNOFF PASS tfb_chip-eco1: 32 passed; not applicable: rebuilt,
       faults`` (runs/eco_signoff_5.rst)
   * - ``touch -r build/tfb_channel/views/tfb_channel.lef
       build/tfb_channel/views/views.done``, then ``make own-checks-eco
       JOBS=5`` (run ``eco-checks-2``)
     - 06:22 to 06:38
     - ``0e1b6fd``
     - ``PASS own checks of the ECO`` (runs/eco_checks_2.rst)
   * - ``signoff run signoff/tfb_chip_eco.toml --release`` (run
       ``eco-release-1``)
     - 06:29 to 07:20
     - ``0e1b6fd``
     - ``SIGNOFF PASS tfb_chip-eco1: 32 passed; not applicable: rebuilt,
       faults``
   * - ``make handoff-eco HANDOFF_RUN=eco-route-18``, then ``make
       check-handoff HANDOFF=build/handoff_eco`` (run ``handoff-3``)
     - 06:38 to 06:44
     - ``0e1b6fd``
     - 20 files; ``PASS hand-off read-back: 17 views``
   * - ``signoff run ... --only size,placement,routing,power,slack,
       exceptions,bench,constrained --record`` (run ``eco-record-1``)
     - 06:40 to 07:01
     - ``0e1b6fd``
     - the ECO's 19 recorded figures in runs/signoff.csv renewed

The ``-o`` option was a precaution. The partition's abstract is rewritten
only when its text changes, so a new make run finds ``views.done`` newer
than ``tfb_channel.lef`` (the Makefile's hand-off comment says the same),
and ``make -n eco`` without it listed the whole chip flow again. A real run
does not: with a Makefile of the same shape (a file whose rule has an empty
recipe and a newer prerequisite, and a target that depends on it), ``make
-n`` listed the target's recipe and ``make`` found the target up to date
(GNU Make 4.4.1); ``make signoff`` itself runs ``make own-checks`` and
``make own-checks-eco`` as new make runs of that kind.

``chip-checks-17`` gave the figures of release 1.0 again:

.. code-block:: text

   utilization: 65.2% in final (tfb_channel), 52.9% at the floorplan, 23.8% in final (tfb_chip)
   PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel 1817, tfb_chip 2617 2617 2617 2616
   PASS reset-x tfb_chip: 12288 core cycles after a 160 ns rst_n, unknown in 0 pin samples, 0 pin changes and 0 partition port samples, ...
   PASS flat timing: func slow_1p08V_125C setup 0.000, hold 0.092; func fast_1p32V_m40C setup 0.581, hold 0.029; shift slow_1p08V_125C setup 1.049, hold 0.092; shift fast_1p32V_m40C setup 6.078, hold 0.029 (ns)
   PASS core_clk flat: slow_1p08V_125C insertion 3.939, skew 0.600; fast_1p32V_m40C insertion 1.789, skew 0.387 (ns)
   PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns

The sign-off figures of 1.0: partition setup +0.244 ns, hold +0.047 ns,
23.7 mW; chip setup 0.000 ns, hold +0.051 ns, cell area 504,753 um2,
188.28 mW, 3,483,148 um of wire.
