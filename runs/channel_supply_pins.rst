Partition supply pins
=====================

Run ``ch-place-pins-1``, made with ``make channel-place`` after the grid stage
was changed to keep only the TopMetal1 stripes as supply pins. The place
stage's supply check stopped it::

    [ERROR PSM-0025] VDD does not contain any terminals
    Error: place.tcl, 31 PSM-0025

``pdngen -pins TopMetal1`` had also made pins where the Metal1 rails and the
Metal5 straps meet the outline (102 and 26 shapes of VDD), and the stage
removed every pin that held such a shape, which left none. The grid stage now
builds no pins through ``pdngen`` and makes one pin for each TopMetal1 stripe
of VDD and VSS itself. The next run found both supplies connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - run
     - VDD pin shapes (Metal1 / Metal5 / TopMetal1)
     - supply check
   * - ``ch-place-pins-1``
     - 0 / 0 / 0
     - failed
   * - ``ch-place-pins-2``
     - 0 / 0 / 22
     - passed

The static IR drop of the partition's grid has not been analysed; the
specification's share for a partition is 1%.
