Hand-off views of release 1.1's ECO layout eco-route-18 and their read-back
===========================================================================

Run ``handoff-3`` is ``make handoff-eco HANDOFF_RUN=eco-route-18 JOBS=5``,
then ``make check-handoff HANDOFF=build/handoff_eco``, in the checkout of
``clean-build-3`` at commit ``0e1b6fd``, 06:38 to 06:44 UTC on 2026-12-26,
after the ECO's sign-off ``eco-signoff-5`` and own checks ``eco-checks-2``.
The target wrote 20 files for the run into build/handoff_eco: the ECO's
stream, netlist, flow extraction, constraints of both modes, chip LEF and pin
list, lane table and pin margins, with the partition's files of 1.0.

Read-back::

    PASS manifest.txt: 20 files of run eco-route-18 (checkout 0e1b6fd), every one with its SHA-256
    PASS lane_table: lane_table.rst and .txt carry the verdict 'PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns'
    PASS pin_margins: pin_margins.rst and .txt carry the verdict 'PASS pin margins: 7 groups at 2 corners; least setup margin 0.096 ns (dac_data* func slow_1p08V_125C), least hold margin 0.317 ns (scan_in* shift fast_1p32V_m40C)'
    PASS tfb_channel.gds: top cell tfb_channel, 1704.000 by 653.940 um at (0.000, 0.000), 202 cells, 36 layers
    PASS tfb_chip.gds: top cell tfb_chip, 2692.000 by 4250.000 um at (0.000, 0.000), 265 cells, 58 layers, 4 instances of tfb_channel with the geometry and instances of tfb_channel.gds in all 202 cells (all layers but 235/4)
    PASS tfb_channel.lef: class BLOCK, 1704.000 by 653.940 um as its stream, 312 signal and 2 supply pins, 357 pin shapes
    PASS tfb_chip.lef: class BLOCK, 2692.000 by 4250.000 um as its stream, 91 signal and 4 supply pins, 125 pin shapes
    PASS tfb_channel_slow.lib: cell tfb_channel at 1.08 V, 125 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS tfb_channel_typ.lib: cell tfb_channel at 1.20 V, 25 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS tfb_channel_fast.lib: cell tfb_channel at 1.32 V, -40 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS sta partition func: tfb_channel linked from tfb_channel.v, tfb_channel.spef and tfb_channel.func.sdc read; clocks 1, worst setup 0.251 ns, worst hold 0.031 ns, drivers without parasitics 3, all on ports
    PASS sta partition shift: tfb_channel linked from tfb_channel.v, tfb_channel.spef and tfb_channel.shift.sdc read; clocks 1, worst setup 24.230 ns, worst hold 0.031 ns, drivers without parasitics 3, all on ports
    PASS sta abstract func: tfb_chip linked from tfb_chip.v, tfb_chip.spef and tfb_chip.func.sdc read; clocks 10, worst setup 0.014 ns, worst hold 0.106 ns, drivers without parasitics 91, all on ports
    PASS sta abstract shift: tfb_chip linked from tfb_chip.v, tfb_chip.spef and tfb_chip.shift.sdc read; clocks 1, worst setup 1.079 ns, worst hold 0.106 ns, drivers without parasitics 91, all on ports
    PASS sta flat func: tfb_chip linked from tfb_channel.v and tfb_chip.v, tfb_chip.spef and tfb_channel.spef on u_ch0 to u_ch3 and tfb_chip.func.sdc read; clocks 10, worst setup 0.000 ns, worst hold 0.052 ns, drivers without parasitics 91, all on ports
    PASS sta flat shift: tfb_chip linked from tfb_channel.v and tfb_chip.v, tfb_chip.spef and tfb_channel.spef on u_ch0 to u_ch3 and tfb_chip.shift.sdc read; clocks 1, worst setup 1.079 ns, worst hold 0.052 ns, drivers without parasitics 91, all on ports
    PASS pins.csv: 125 rows of the 22 columns of the integration manual; the 91 signal rows are the ports of tfb_chip.v with their directions, 34 supply rows; every number reads; every pad at its pin's place in tfb_chip.lef and on its edge of the die
    PASS hand-off read-back: 17 views of eco-route-18 in build/handoff_eco

Against ``handoff-2`` (release 1.0): the least hold margin at the pins is
0.317 ns (``scan_in*`` in ``shift`` at fast) for 0.326 ns; the least setup
margin, 0.096 ns at ``dac_data*`` in ``func`` at slow, and the lane table
are unchanged.

These files are not yet release 1.1's hand-off: 1.1 waits for one ``make
signoff`` of a single commit from an empty build folder (README, Status).
