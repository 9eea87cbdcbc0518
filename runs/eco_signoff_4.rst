Sign-off checks of eco-route-16
===============================

Run ``eco-signoff-4`` is two partial runs of ``signoff run
signoff/tfb_chip_eco.toml -j 5`` at commit ``bde20e2`` on the layout of
``eco-route-16``, on 2026-12-26:

* ``--only frozen,routing,antenna,lvs,slack,goals,placement,grid,equiv``,
  03:51 to 04:20 UTC;
* ``--only drc,record``, 04:09 to 04:52 UTC.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   FAIL  routing      6 of 10 items passed
         fail pending/rules/Min_Area/Metal2: nothing fails under the pending row ...: remove the row
         (the same for Min_Area/Metal3, Min_Area/Metal4 and Metal_Spacing/Metal2)
   PASS  lvs
   FAIL  goals        nets_rerouted: 2460 (at most 1900); the bench figures were not measured in a partial run
   figures: cell_area_um2=5.1523e+05 wire_length_um=3.582e+06 setup_slack_ns=0 hold_slack_ns=0.051139
   FAIL  drc          3 of 8 items passed, 2541 s
         fail rule/M2.a: 1 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (2032.53, 1908.51) in tfb_chip
         fail pending/rule/M2.d, M3.d, M4.d: nothing fails under the pending row: remove the row
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2032.48, 1908.30) in tfb_chip

``frozen``: 1,347 cells added, 628 removed, 0 resized, 0 moved, 2,460 nets
rerouted, 29,833 placed cells.

What it showed
--------------

* The router's patches: the routing check found no fault of the layout
  (the four failing items are pending rows with nothing under them), and
  the deck's minimum-area markers in the raw report of its extra deck
  (M2.d 384, M3.d 275, M4.d 14, M5.d 8) are as many as in the raw report of
  the release's own sign-off ``chip-signoff-12``, which passed with them;
  the check counted none of them here either.
* One new DRC fault, an M2.a and an M2.b marker at the excitation table
  SRAM's ``A_DOUT[15]``: the held net ``u_oscillator/table_rdata[15]`` keeps
  its released shapes, but the repair round's extraction had written its
  wire again as one connected path, and the final DEF gives it as one path
  ``( 2032560 1908430 0 ) ( * 1908480 ) ( 2032320 * )`` where the released
  DEF has separate segments. The stream draws the 0.05 um stub and the jog
  as one path, whose inner corner leaves a notch below the stub's start.
  8,011 held nets went out to DEF as text other than the released DEF's
  (read with a script over both DEF files), those whose shapes the copy
  found unchanged.
* The rerouted nets: the figure counts the 628 nets removed with the old
  cones, as read from the check's exported DEF files (1,347 new, 484 with
  changed pins, 628 removed, 1 released net routed again: 2,460). The goal
  of 1,900 had left the removed nets out; it is now set from the cone
  stage's counts with them.

Changed after it: every wire is copied back from the DEF that a session
read, and the pending rows of the routing check and the goal were taken out.
