ECO route with held released wires, on the design read from DEF
================================================================

Runs ``eco-route-6`` repeat the trials of ``eco-route-5`` on the same
design written as DEF from ``5_repair.odb`` of ``eco-route-3`` (changed nets
without wires) and read back with the flow's LEF files, 6 to 8 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - hold, global route, one detailed-route iteration, copies taken away
     - ran through; the held nets had no wires left (26,738 before, 0 after)
   * - the same with each held wire detached from its net during the route
       and attached again after
     - ran through; 26,738 of 26,738 held wires identical to the released
       ones, shape for shape; 28,563 nets with wires after the route

The first iteration of the detailed router left 3,007 Metal2 shorts here
(1,436 read from ``.odb``). In the report of an eight-iteration route of the
``.odb`` trials, 1,190 of the 1,313 violations left named a held net, which
the router cannot move: those nets must be routed again too.
