ECO with held wires: why the routed hold fell, and timing back in the released database
=========================================================================================

Run ``eco-route-11`` looked into the -0.138 ns of hold of ``eco-route-10``
with short OpenROAD sessions on that run's written DEF after its second route
pass (every held wire attached again) and on the clean 1.0 build's
``final.odb``, each extracted with the flow's rules and read at the sign-off's
capacitance units, 4 threads, 21:05 to 22:00 UTC.

Cause
-----

The same path, ``u_capture/kick_wdata[1]`` through ``hold9136`` and
``wire8198`` to ``A_DIN[1]`` of the kick capture SRAM, at fast:

.. list-table::
   :header-rows: 1

   * - net load (pF)
     - design read from the route's DEF
     - release 1.0 ``final.odb``
   * - ``kick_wdata[1]`` Q
     - 0.007
     - 0.045
   * - ``hold9136`` X
     - 0.003
     - 0.031
   * - ``wire8198`` X
     - 0.004
     - 0.024
   * - hold slack
     - -0.138 ns
     - +0.100 ns

The wire of ``net8197`` is the same in both DEFs, and both extractions wrote
the same SPEF entry for it. Reading the SPEF back, the DEF session warned
that it found no such net or instance (STA-1650 and STA-1648, 2,000 lines
before the message limit), for names below the top such as
``u_capture/net7023``. The released database holds 44 module instances; a
database read from DEF holds none, and the timer then finds no net below the
top by its path, while a pattern search finds it. So every timing figure and
repair of a DEF session saw most nets without parasitics.

Timing back in the released database
------------------------------------

A session on the ECO's ``5_repair.odb`` read the same DEF into a second
database and copied into the first the wire of each net whose shapes
differed, through ``dbWire::append``:

.. code-block:: text

   copied 2195 same 26370 differ 0
   WORST setup -1.164 hold fast 0.026

Every copied wire printed the same shapes as its source, and the timer read
the extraction without a warning. The SRAM input's hold came back to the
release's figure, and the first true figure of the routed ECO showed setup
-1.164 ns at ``u_regmap/rsp_rdata[27]`` (the copied read mux,
``request_address[7]`` through 14 cells of the ECO, the first ``nor2_1``
driving 0.081 pF over 375 um). Run ``eco-route-3`` had repaired the cones on
the global route's estimate before its detailed route (-0.196 ns once
routed); the held-wire stage had dropped that step.

First run of the stage that follows
-----------------------------------

Commit ``da64c5c`` keeps timing and repair in the released database: the
routes alone run on DEF and ``import_routed`` brings their result back. Its
first run stopped in the global-route repair with RSZ-0074 (``found route to
1 pins, expected 2`` on ``u_regmap/_0616_``): the changed nets still had their
released wires at the global route, which took one for part of a route. The
stage now takes those wires away ahead of the global route.
