ECO route with held released wires: passes that freed nets
===========================================================

Runs ``eco-route-7`` are two runs of the route stage on ``5_repair`` of
``eco-route-3``, read from DEF, 6 and 8 threads. Each first pass routed the
1,825 changed nets with the 26,738 other released wires held, stopped after
eight iterations of the detailed router, and freed every net that its report
named.

.. list-table::
   :header-rows: 1

   * - run
     - first pass
     - second pass
   * - without ``pin_access`` ahead of the global route
     - 1,555 violations left; 874 nets named, 872 of them with wires
     - stopped at the detailed router's start: DRT-0215 (a pin not covered
       by its guide, 585 times) and DRT-0218 (guides not connected) on 90
       nets, clock leaf nets of ``core_clk`` and nets to the capture SRAMs
       among them
   * - with ``pin_access`` ahead of the global route
     - 1,549 violations left; 876 nets named
     - stopped in ``pin_access``: DRT-0300, a pin with no preferred access
       point

In the second pass the nets routed in the first pass were held like the
released ones. Their new wires stood at pins of the freed nets, which then
had no access point left. The route stage now routes every new, changed and
freed net afresh in each pass, and only the released wires of untouched nets
are held.
