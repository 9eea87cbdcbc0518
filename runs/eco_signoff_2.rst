Sign-off of the ECO layout eco-route-13 (stopped)
=================================================

Run ``eco-signoff-2`` is ``signoff run signoff/tfb_chip_eco.toml -j 5
--record`` on the layout of ``eco-route-13``, 23:58 UTC to 00:40 UTC, in the
build beside that run. It was stopped by hand after these checks, to remake
the layout once the routing check had shown its cause; the run's folder was
emptied by the next run, so only its printed verdicts stand here:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  routing      5 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed

.. code-block:: text

   fail rules/Metal_Spacing/Metal2: 3: u_regmap/partition_reset[0] at 1021.422 2043.532 um, ...
   fail rules/Min_Area/Metal2: 8206: _06_ at 408.000 2171.820 um, adc_capture_delay_1_net at 358.080 2980.740 um, ...
   fail rules/Min_Area/Metal3: 1194: adc_capture_rise_0_net at 362.400 3388.980 um, ...
   fail rules/Min_Area/Metal4: 333: adc_clk[0] at 363.360 3343.620 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The released net ``adc_capture_delay_1_net`` shows the cause: in the
released layout's DEF its wire ends in two ``RECT`` patches on Metal2, in the
ECO's none. The ECO's clock stage extracts the design and writes its
database after, which drops every patch of the released wires, and each
repair round on the routed wires does the same to the new wires. The
spacing faults sit at a jog of the changed net ``partition_reset[0]``, whose
patch went the same way. Not run in this run: ``drc``, the benches beyond
``coverage``, ``power``, ``ir``, ``goals`` and ``record``.
