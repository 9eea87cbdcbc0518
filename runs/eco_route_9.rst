ECO with held wires: the route of the diodes' nets alone stopped in pin access
===============================================================================

Run ``eco-route-9`` is ``make eco`` (FLOW_THREADS=9) at commit ``da39191`` on
the database of ``eco-route-8`` (its stages up to the repair unchanged), so
only the route stage ran again, 19:22 to 19:52 UTC. A run of the same commit
in a second copy of the clean 1.0 build (6 threads, 19:08 to 19:38) gave the
same figures up to the same point.

.. code-block:: text

   route: changed nets, pass 0: 1827 nets to route, 26738 held, 0 of them freed
   route: changed nets, pass 0: 892 nets named in violations, 372 of them held and now freed
   route: changed nets, pass 1: 2199 nets to route, 26366 held, 372 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 6 diodes on 6 nets
   route: antenna diodes, first round 0: 6 nets to route, 28559 held

The route of the changed nets repeated ``eco-route-8`` exactly. The first
round of diodes then routed only the six nets that took them, with every
other wire held, the 2,199 routed in this stage included. Both runs stopped
in ``pin_access`` ahead of that route, once with a segmentation fault in
``odb::dbITerm::setAccessPoint`` (``drt::io::Writer::updateDbAccessPoints``)
and once with ``Error: out of memory`` and signal 6 right after ``Complete pin
access``, with 45 GiB of the machine's memory free. The same command ran
through in each pass of the stage that held only released wires.

Not run: the route of the diodes' nets without a fresh ``pin_access``, and
the global router's own antenna repair on the design read from DEF. The
ECO of release 1.1 has no layout from the route stage that holds the
released wires yet.
