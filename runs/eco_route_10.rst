ECO with held wires: the diodes' nets routed without a fresh pin access
=========================================================================

Run ``eco-route-10`` is the route stage of ``eco-route-9`` with one change,
the one that commit's successor carries: the route of only the touched nets
runs no ``pin_access`` of its own ahead of the global router, and the
detailed router's own pin access serves. It ran on a second copy of the
clean 1.0 build with the ECO's stages up to the repair from commit
``da39191`` (the same figures as ``eco-route-8``), 8 threads, 19:58 to 20:42
UTC, and was stopped by hand in its first repair round on the routed wires,
to land the work.

.. code-block:: text

   route: changed nets, pass 0: 892 nets named in violations, 372 of them held and now freed
   route: changed nets, pass 1: 2199 nets to route, 26366 held, 372 of them freed
   route: changed nets, pass 1: no violation left
   route: first round 0, 6 diodes on 6 nets
   route: antenna diodes, first round 0: 6 nets to route, 28559 held
   route: antenna diodes, first round 0: no violation left
   route: routed, repair round 0: setup 0.000 ns at slow, hold -0.138 ns at fast

The six diodes' nets were routed with every other wire held and no violation,
and the antenna check that followed found none. On the routed wires, read at
the sign-off's capacitance units, setup at slow was 0.000 ns (the release's
own least slack) and hold at fast -0.138 ns at ``A_DIN[1]`` and ``A_DIN[14]``
of the kick capture SRAM ``u_capture/u_kick_capture/u_macro``. Whether those
nets were among the freed released nets, and why their hold fell, was not
looked into. The repair's setup pass on the routed wires had run for eight
minutes without a report when the run was stopped; its hold pass and the
route of what it changed did not run.
