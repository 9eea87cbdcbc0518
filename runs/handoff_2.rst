Hand-off views of chip-route-22 and their read-back
===================================================

Run ``handoff-2`` is ``make handoff HANDOFF_RUN=chip-route-22`` at commit
``6b56e50``, in the checkout whose build folder holds the results of the
clean ``make signoff`` of ``6379abb`` (layout ``chip-route-22``, sign-off
runs ``chip-signoff-10`` and ``channel-signoff-7``). No file that the layout
or the sign-off reads differs between the two commits. The target wrote 20
files and a manifest at 06:04 UTC in about two minutes.

A dry run of the target listed the whole chip flow again, because the
partition's abstract is rewritten only when its text changes and so stays
older than ``views.done``; the target was therefore run with ``-o layout -o
build/tfb_channel/views/views.done``, and no layout file changed. Commit
``d76db29`` then took the layout prerequisite off the target, which now
only checks that the layout and sign-off results are there (it stops on an
empty build folder). Run again at that commit into a folder of its own, the
target wrote the same 20 files with the same SHA-256, except the lane table
and margin tables' text, which names the checkout.

The hand-off's streams and the partition's LEF and three Liberty views have
the SHA-256 that ``chip-signoff-10`` recorded for its inputs, so they are
the files that passed DRC, LVS and timing there.

Read-back
---------

``make check-handoff`` (52 s, 4 jobs) read every view back::

    PASS manifest.txt: 20 files of run chip-route-22 (checkout 6b56e50), every one with its SHA-256
    PASS lane_table: lane_table.rst and .txt carry the verdict 'PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns'
    PASS pin_margins: pin_margins.rst and .txt carry the verdict 'PASS pin margins: 7 groups at 2 corners; least setup margin 0.096 ns (dac_data* func slow_1p08V_125C), least hold margin 0.326 ns (scan_in* shift fast_1p32V_m40C)'
    PASS tfb_channel.gds: top cell tfb_channel, 1704.000 by 653.940 um at (0.000, 0.000), 202 cells, 36 layers
    PASS tfb_chip.gds: top cell tfb_chip, 2692.000 by 4250.000 um at (0.000, 0.000), 265 cells, 58 layers, 4 instances of tfb_channel with the geometry and instances of tfb_channel.gds in all 202 cells (all layers but 235/4)
    PASS tfb_channel.lef: class BLOCK, 1704.000 by 653.940 um as its stream, 312 signal and 2 supply pins, 357 pin shapes
    PASS tfb_chip.lef: class BLOCK, 2692.000 by 4250.000 um as its stream, 91 signal and 4 supply pins, 125 pin shapes
    PASS tfb_channel_slow.lib: cell tfb_channel at 1.08 V, 125 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS tfb_channel_typ.lib: cell tfb_channel at 1.20 V, 25 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS tfb_channel_fast.lib: cell tfb_channel at 1.32 V, -40 C, 312 signal pins, those of tfb_channel.lef with their directions
    PASS sta partition func: tfb_channel linked from tfb_channel.v, tfb_channel.spef and tfb_channel.func.sdc read; clocks 1, worst setup 0.251 ns, worst hold 0.031 ns, drivers without parasitics 3, all on ports
    PASS sta partition shift: tfb_channel linked from tfb_channel.v, tfb_channel.spef and tfb_channel.shift.sdc read; clocks 1, worst setup 24.230 ns, worst hold 0.031 ns, drivers without parasitics 3, all on ports
    PASS sta abstract func: tfb_chip linked from tfb_chip.v, tfb_chip.spef and tfb_chip.func.sdc read; clocks 10, worst setup 0.029 ns, worst hold 0.106 ns, drivers without parasitics 91, all on ports
    PASS sta abstract shift: tfb_chip linked from tfb_chip.v, tfb_chip.spef and tfb_chip.shift.sdc read; clocks 1, worst setup 1.079 ns, worst hold 0.106 ns, drivers without parasitics 91, all on ports
    PASS sta flat func: tfb_chip linked from tfb_channel.v and tfb_chip.v, tfb_chip.spef and tfb_channel.spef on u_ch0 to u_ch3 and tfb_chip.func.sdc read; clocks 10, worst setup 0.002 ns, worst hold 0.052 ns, drivers without parasitics 91, all on ports
    PASS sta flat shift: tfb_chip linked from tfb_channel.v and tfb_chip.v, tfb_chip.spef and tfb_channel.spef on u_ch0 to u_ch3 and tfb_chip.shift.sdc read; clocks 1, worst setup 1.079 ns, worst hold 0.052 ns, drivers without parasitics 91, all on ports
    PASS pins.csv: 125 rows of the 22 columns of the integration manual; the 91 signal rows are the ports of tfb_chip.v with their directions, 34 supply rows; every number reads; every pad at its pin's place in tfb_chip.lef and on its edge of the die
    PASS hand-off read-back: 17 views of chip-route-22 in build/handoff

The OpenSTA sessions read the flow's nominal SPEF at the slow corner, so
their slacks are a read-back, not sign-off figures; the flat ``func``
session's +0.002 ns compares with 0.000 ns at the sign-off's scaled
extraction. The 91 drivers without parasitics are the chip's ports, whose
nets to the pad cells lie on the bond pads.

Reports and bad inputs
----------------------

The lane table and the margins at the pins were made on the extraction of
``chip-signoff-10`` and equal those of ``chip-checks-15``::

    PASS lane table: 8 rows; ADC spread 0.308 ns at most, least margin 0.096 ns
    PASS pin margins: 7 groups at 2 corners; least setup margin 0.096 ns (dac_data* func slow_1p08V_125C), least hold margin 0.326 ns (scan_in* shift fast_1p32V_m40C)

Each new check was seen to fail once on a bad input, on this build:

- ``make check-pins-fails``: with ``host_rxd[0]`` arriving one ``host_clk``
  period after its budget, the margin check failed on that pin alone at
  both corners.
- ``make check-handoff-fails``: with the ``rst_n`` row taken out of the pin
  list and the partition's LEF cut to half its lines, the read-back failed
  on both (and on the manifest's SHA-256 of both files).

Not read, and weaknesses
------------------------

- The read-back reports slack and does not judge it, times only the slow
  corner on the nominal SPEF (without the sign-off's 1.12 and 0.88
  capacitance scaling), and reads the typical and fast Liberty views
  without timing them.
- The pin list's windows are checked for form and against the chip's
  netlist and abstract, not against the timer's reading of the same
  constraints, and its clock names are not compared with the constraints'.
- The LEF views are read, not used by a placer or router; the chip's LEF
  obstructs every layer over the whole die.
- The stream comparison leaves out layer 235/4, where the top's copies of
  two kit cells carry a boundary box that the partition's copies lack; that
  it is not a mask layer is an inference from the kit's files. The streams
  were not checked again for DRC or LVS here.
- The ``rst_n`` pin margin is the worst path from the pin, which ends at a
  synchronizer's test bypass input, so it understates the margin at the
  flops' reset pins.
- The written constraints carry no comments, so the reasons of the timing
  exceptions stand only in the project's constraint files.
