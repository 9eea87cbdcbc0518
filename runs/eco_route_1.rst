ECO route of the changed nets alone: stopped on unreadable released wires
=========================================================================

The first route stage of the release 1.1 ECO took the wires out of the 1,825
nets that the ECO made or whose pins it changed, routed the design globally,
and gave the detailed router the guides of those nets only, so that every
other released wire would stand (runs ``eco-route-1``, four attempts on the
1.0 database of the clean run at ``6379abb``, 4 to 8 threads).

Cause
-----

Every attempt stopped in the router's first iteration with DRT-1010:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2248.8, 1908.43) end=(2252.16, 1938.3), layer Metal2 on net net316
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2372.16, 609.84) end=(2368.8, 610.26), layer Metal3 on net dac_data_core\[25\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(610.56, 2279.34) end=(610.9, 2279.805), layer Metal2 on net net632

The router reads back the released wires in each region where it has work,
and it reads some of its own wires as a diagonal segment: where a wire path
turns and the next point carries an extension, the reader joins the start of
one segment to the end of the next. Such wires lie at the off-grid pins of
the top's SRAMs (y 1908.43 and 2279.805 um), the DAC pads and the
A detailed route with no net to route (the released database with
its fillers removed) ran through without the error in 193 s, since no region
then reads its nets.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - guides of the changed nets only, global router in the same session
     - stopped at the first region with work, 20 unreadable nets named
   * - the named nets' wires taken out and routed again, up to four rounds
     - every round named new nets: 20, then 29, 34, 64
   * - every guide cleared from the database and only the changed nets'
       guides read, in a session without the global router
     - the same 20 nets named
   * - the 87 nets named so far routed again from the start
     - 21 more named in the first round, among them the top SRAMs' clock
       leaf; 101,486 violations at 30% of the first iteration

In all 108 released nets were named, most of them at the SRAMs' pins, and
each round that routed them again opened regions with more. Routing the
SRAMs' pin nets again is no smaller a change than routing every net again,
and it would not have ended sooner.

Fix
---

The route stage routes every signal and clock net again, as the release's
own last stage (``5_3_eco``) did after its repair, and the nets rerouted
figure is that of the whole design. The cells and their places are those of
the ECO's placement, and the released cells stay locked. The ECO's goal on
rerouted nets, set from the patch's cones at 1,900, is missed by design: it
stays in signoff/pending with this cause.
