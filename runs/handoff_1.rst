Hand-off views of chip-route-11 and their read-back
====================================================

Run ``handoff-1`` is ``make handoff HANDOFF_RUN=chip-route-11`` at commit
``4cc94b4``, in a clone whose build folder holds the results of layout run
``chip-route-11``, its whole sign-off run ``chip-signoff-6`` and the
partition's ``channel-signoff-3``. The build folder was linked in and not
rebuilt: a dry run of the target listed no layout step, and no file of the
build folder changed. The target ran from 06:40:55 to 06:42:17 UTC and
wrote 18 files and a manifest. Each view was then read once into the tool
that would use it.

Lane table on the current constraints
-------------------------------------

Commit ``a3b05b5`` moved the ADC pins' latest arrival from 14.0 ns to
14.0068 ns (half the ADC period less 3.0 ns), after ``chip-checks-11`` had
made the lane table. The table was therefore made again on the extraction
of ``chip-signoff-6``: once by ``make check-lanes`` with ``STA_SIGNOFF``
set to that run's results and ``STA_OUT`` to a folder of its own, with the
constraints of ``6e10152``, and once inside ``handoff-1``. Both gave the
same figures to the fourth decimal::

    PASS lane table: 8 rows; ADC spread 0.420 ns at most, least margin 0.118 ns

Only the ADC setup margin moved, by 0.0068 ns on every lane at both corners.
Hold, spread and every DAC figure are unchanged.

.. list-table:: ADC setup margin (ns)
   :header-rows: 1

   * - lane
     - slow, ``chip-checks-11`` (14.0 ns)
     - slow, ``handoff-1`` (14.0068 ns)
     - fast, ``chip-checks-11``
     - fast, ``handoff-1``
   * - 0
     - 2.9035
     - 2.8967
     - 2.8016
     - 2.7948
   * - 1
     - 2.7960
     - 2.7892
     - 2.7607
     - 2.7539
   * - 2
     - 2.9580
     - 2.9512
     - 2.8296
     - 2.8228
   * - 3
     - 2.6694
     - 2.6626
     - 2.7269
     - 2.7201

``chip-signoff-6`` itself timed the ADC pins with 14.0 ns and was not run
again.

Views and their read-back
-------------------------

The hand-off's GDS files, the partition's LEF and its three Liberty views
have the same SHA-256 as the inputs that ``chip-signoff-6`` recorded, so
the streams are the ones that passed DRC and LVS in ``chip-signoff-6`` and
``channel-signoff-3``.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - ``tfb_channel.gds``, ``tfb_chip.gds``
     - KLayout 0.30.12 (Python module), ``Layout.read``
     - one top cell each; the partition 1704.00 by 653.94 um with 202
       cells and 36 layers; the chip 2692.00 by 4250.00 um with 265 cells,
       58 layers and four instances of ``tfb_channel``
   * - ``tfb_channel.lef``, ``tfb_chip.lef``
     - OpenROAD 26Q2, ``read_lef`` after the kit's technology, cell, pad,
       bond pad and SRAM LEF files
     - both read as ``BLOCK``; the partition 1704.00 by 653.94 um with 312
       signal and 2 supply pins, the chip 2692.00 by 4250.00 um with 91 signal and 4 supply
       pins on 125 bond pads
   * - ``tfb_channel_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - OpenROAD 26Q2, ``read_liberty``
     - one cell of 329 pins in each; every signal pin of the partition's
       LEF is in the Liberty view, whose other names are its 15 buses and
       ``VDD``, ``VSS``
   * - netlists, SPEF and constraints
     - OpenSTA (``sta``), slow corner, six sessions: the partition alone,
       the chip with the partition's Liberty view, and both netlists
       flat with the partition's SPEF on each instance, each in both modes
     - every session linked, read its SPEF and constraints and reported
       paths; figures below
   * - ``pins.csv``
     - Python ``csv``
     - 125 rows of 22 columns; the 91 signal rows are exactly the chip
       netlist's 91 ports; every coordinate, delay, period and load reads
       as a number

The OpenSTA sessions read the flow's nominal SPEF at the slow corner, so
their slacks are a read-back, not sign-off figures:

.. list-table::
   :header-rows: 1

   * - session
     - worst setup (ns)
     - worst hold (ns)
     - drivers without parasitics
   * - partition, func
     - 0.251
     - 0.031
     - 3
   * - partition, shift
     - 24.230
     - 0.031
     - 3
   * - chip with the partition's Liberty, func
     - -0.001
     - 0.080
     - 91
   * - chip with the partition's Liberty, shift
     - 1.154
     - 0.080
     - 91
   * - chip and partitions flat, func
     - -0.100
     - 0.026
     - 91
   * - chip and partitions flat, shift
     - 1.154
     - 0.026
     - 91

Lines from the sessions::

    Warning 198: .../tfb_chip.v line 154454, module bondpad_70x70 not found. Creating black box for IO_BOND_u_pad_adc_clk0.
    Warning 198: .../tfb_chip.v line 154579, module sg13g2_Corner not found. Creating black box for IO_CORNER_NORTH_EAST_INST.
    Found 91 unannotated drivers.
     adc_clk0
     ...
    u_ch2/u_output/g_tap[0].u_product/lower[5]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)   11.03   11.13   -0.10 (VIOLATED)
    u_oscillator/host_rdata[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   11.28   11.29    0.00 (VIOLATED)

The chip's 91 drivers without parasitics are its ports, whose nets to the
pad cells lie on the bond pads and are kept from the router. The
partition's three (``sample_data[14]``, ``sample_data[15]``,
``test_mode``) are inputs that drive nothing in its netlist. The flat
``func`` setup miss is the chain head of ``u_ch2`` behind its lockup latch,
the same endpoint that ``chip-checks-11`` found at -0.246 ns on the sign-off
extraction. The chip netlist black-boxes six kinds of physical cell
(bond pads, corners and four pad fillers) that have no Liberty view.

The pin list reads its windows from the written constraints. To see it
refuse what it cannot read, it was given the ``func`` constraints once with
a ``set_data_check`` added and once with a second input delay on
``adc_data0[0]`` against ``host_clk``; both sessions stopped without a
list::

    Error: pin_list.tcl, 303 .../bad_func.sdc: invalid command name "set_data_check"
    Error: pin_list.tcl, 303 pin adc_data0[0] is timed as input_delay against 'adc_clk0' and as input_delay against 'host_clk'

Commands::

    make handoff HANDOFF=$OUT HANDOFF_RUN=chip-route-11
    openroad -exit -no_init -threads 1 views.tcl      # read_lef, read_liberty, findMaster, get_lib_pins
    $PYTHON_EXE gds.py $OUT/tfb_channel.gds $OUT/tfb_chip.gds
    sta -no_init -no_splash -exit sta_views.tcl       # read_liberty, read_verilog, link_design,
                                                      # read_spef (-path u_chN), read_sdc,
                                                      # report_parasitic_annotation, report_checks
    python3 pins.py $OUT

Not read, and weaknesses
------------------------

- The chip's LEF was read but not used by a placer or router, and it
  obstructs every layer over the whole die, so a router could not reach its
  bond pad pins on TopMetal2.
- The typical and fast Liberty views were read but not timed.
- The SPEF was read without the corner scaling of the sign-off's own
  extraction, which multiplies capacitance by 1.12 at slow and 0.88 at
  fast.
- The pin list's windows were checked against the constraint text by
  construction only, not against the timer's reading of the same files.
- The GDS files were not checked again for DRC or LVS. The chip's stream is
  byte for byte the one that ``chip-signoff-6`` passed.
- The written constraints carry no comments, so the reasons of the timing
  exceptions stand only in the project's own constraint files.
- ``make handoff`` needs the whole sign-off run's results for the lane
  table, so it runs only after ``make signoff``, and it needs
  ``HANDOFF_RUN`` to name the layout run.
