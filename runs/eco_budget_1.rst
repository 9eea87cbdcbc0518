ECO timing budget of release 1.0
================================

Release 1.1 adds the lane error counts to the released chip database with
every existing cell locked, so no existing path can be repaired and the only
room that an existing register has is its own slack. Run ``eco-budget-1``
measures that room on release 1.0: the worst setup and hold slack of every
endpoint, the time that each latch borrows, the ``core_clk`` arrival at every
sink, and for every register the worst slack of the paths that it captures
and of the paths that it launches. It ran on the build folder of the release
(layout ``chip-route-22``, whole sign-off runs ``chip-signoff-10`` and
``channel-signoff-7``), with the scripts as committed with this record.

The tables were written three ways, each in ``func`` and ``shift`` at both
corners:

.. list-table::
   :header-rows: 1

   * - tables
     - target
     - design
     - standard-cell Liberty
   * - ``*_flow.tsv``
     - ``eco-budget``
     - flat, the partition netlist linked into ``u_ch0`` to ``u_ch3``
     - the flow's, which the sign-off reads
   * - ``*_kit.tsv``
     - ``eco-budget``
     - flat
     - the kit's, which the flat timing check reads
   * - ``views/*_flow.tsv``
     - ``eco-budget-views``
     - the released database in OpenROAD, each partition by its timing view
     - the flow's

The ECO must keep within the first two, which is why both are written. The
third is the base for a comparison made in an OpenROAD session on the ECO's
database before it is routed, and it is the one that reads the chip as the
sign-off does.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - flat, flow Liberty
     - flat, kit Liberty
     - database with views
   * - ``func`` setup at slow
     - 0.000 ns at ``lockup_3_out`` (``chip-signoff-10``)
     - 0.000 ns at ``lockup_3_out``
     - 0.000 ns at ``lockup_3_out``
     - 0.000 ns at ``lockup_3_out``
   * - time borrowed at ``lockup_3_out``, from ``u_ch3/scan_out``
     - 0.076 ns
     - 0.161 ns
     - 0.220 ns
     - 0.076 ns
   * - ``lockup_2_out``
     - +0.046 ns, no borrowing
     - borrows 0.040 ns
     - borrows 0.096 ns
     - +0.046 ns, no borrowing
   * - least endpoint that is not a latch, ``func`` slow
     - +0.055 ns at ``u_capture/kick_read[58]``
     - +0.055 ns
     - +0.021 ns
     - +0.055 ns
   * - ``func`` hold at fast
     - +0.051 ns (``chip-signoff-10``), flat +0.029 ns (``chip-checks-15``)
     - +0.051 ns
     - +0.029 ns at ``u_ch1/u_estimator/u_macro/A_DIN[38]``
     - +0.051 ns
   * - ``shift`` setup at slow
     - +1.068 ns (``chip-signoff-10``), flat +1.049 ns (``chip-checks-15``)
     - +1.068 ns
     - +1.049 ns
     - +1.068 ns

The database with the timing views gives every sign-off figure to the
picosecond, and the flat run with the kit's Liberty gives every figure of
the flat timing check of ``chip-checks-15`` (0.000, 0.092, 0.581, 0.029,
1.049, 0.092, 6.078 and 0.029 ns in its order). The two flat columns differ
because the flow's standard-cell Liberty is revision 0.1.3 and the kit's is
0.1.4, with other pin capacitances and delay tables. With the kit's, no
endpoint has more than 0.5 ps more slack than with the flow's, but for two
lockup latch inputs in ``shift`` at slow (4 ps of their 20 ns), and many
have less: setup up to 0.343 ns less (``u_ch0/estimator_wdata[2]``), hold up
to 0.133 ns less (``u_ch0/u_host/cfg_rsp_rdata[19]``), and ``kick_read[58]``
0.034 ns less.

The time borrowed at ``lockup_3_out`` differs for another reason. Flat, the
path starts at the last flop of the partition's chain
(``u_ch3/u_output/u_gain/product[11]``) and reaches the latch 0.085 ns later
than through the timing view, with the latch's clock the same in both (flow
Liberty in both). From the output of the partition's clock driver
``partition_clock_3`` to the driver of ``u_ch3/scan_out`` (the output buffer
``u_ch3/output6973`` flat, the view's pin otherwise), the partition's netlist
takes 2.646 ns and the view's arc 2.563 ns; the top's own stages make up the
other 2 ps. Which of the view's conditions (clock pin slew, output load
model) makes the difference was not established. The flat figure is the
later one, so it is the one that binds.

Least endpoints
---------------

``func``, slow corner, flat with the flow's Liberty::

    least setup endpoints
      slack (ns)  borrowed (ns)  endpoint
           0.000          0.161  lockup_3_out/D
           0.000          0.040  lockup_2_out/D
           0.055              -  u_capture/kick_read[58]$_DFFE_PN0P_/D
           0.068              -  u_capture/kick_read[57]$_DFFE_PN0P_/D
           0.078              -  u_oscillator/exc_cos[14]$_DFFE_PN0P_/D
           0.104              -  u_capture/kick_read[63]$_DFFE_PN0P_/D

``func``, fast corner, flat with the kit's Liberty::

    least hold endpoints
      slack (ns)  endpoint
           0.029  u_ch1/u_estimator/u_macro/A_DIN[38]    (and the same pin of u_ch0, u_ch2, u_ch3)
           0.033  u_ch1/u_history/u_macro/A_DIN[56]      (and the same pin of u_ch0, u_ch2, u_ch3)
           0.034  u_oscillator/u_table/u_macro/A_DIN[0]

Latches that borrow (``func``, slow; no latch borrows in ``shift`` or at
fast):

.. list-table::
   :header-rows: 1

   * - latch
     - from
     - flat, flow
     - flat, kit
     - views
     - borrow limit
   * - ``lockup_3_out``
     - ``u_ch3/scan_out``
     - 0.161 ns
     - 0.220 ns
     - 0.076 ns
     - 3.444 to 3.447 ns
   * - ``lockup_2_out``
     - ``u_ch2/scan_out``
     - 0.040 ns
     - 0.096 ns
     - none
     - 3.444 to 3.447 ns

Budget of a sink
----------------

A clock arrival that moves later takes slack from the hold checks of the
paths that the sink captures and from the setup of the paths that it
launches; one that moves earlier takes it from the setup of the captured
paths and the hold of the launched ones. The late arrival is compared for
the first and the early arrival for the second, as the timer uses them. A
latch that borrows reports zero setup slack, though it can take up to its
borrow limit as long as the paths from its output keep their slack, so at
every latch input that margin is added to the reported slack, on the
capture side and on the launch side of the register that feeds it. The
budget of ``lockup_3_out`` for an earlier clock is therefore 3.2855 ns (flat,
flow) and not 0.000. Over the flat netlist a partition's clock pin gets the
least budget of the registers inside it, which are also checked one by one.

.. list-table::
   :header-rows: 1

   * - least budget
     - flat, flow Liberty
     - flat, kit Liberty
   * - later clock, ``func`` slow
     - 0.055 ns, ``u_capture/u_kick_capture/u_macro/A_CLK`` (its read
       launches into ``kick_read[58]``)
     - 0.021 ns, the same SRAM
   * - earlier clock, ``func`` slow
     - 0.055 ns, ``u_capture/kick_read[58]``
     - 0.021 ns, the same flop
   * - later clock, ``func`` fast
     - 0.051 ns, ``u_oscillator/u_table/u_macro/A_CLK``
     - 0.029 ns, each partition's estimator SRAM
   * - earlier clock, ``func`` fast
     - 0.051 ns, ``u_oscillator/table_wdata[0]``
     - 0.029 ns, ``estimator_wdata[38]`` of each partition

Checks
------

``scripts/eco_compare.py`` passed the tables of ``eco-budget-1`` against
themselves, flat and with views::

    PASS eco compare: every sink within its budget; 79056 sinks compared at func_fast_1p32V_m40C_flow func_fast_1p32V_m40C_kit func_slow_1p08V_125C_flow func_slow_1p08V_125C_kit shift_fast_1p32V_m40C_flow shift_fast_1p32V_m40C_kit shift_slow_1p08V_125C_flow shift_slow_1p08V_125C_kit, 0 new sinks; no arrival changed; least budget left 0.0207 ns at u_capture/kick_read[58]$_DFFE_PN0P_/CLK (func_slow_1p08V_125C_kit)
    PASS eco compare: every sink within its budget; 10408 sinks compared at func_fast_1p32V_m40C_flow func_slow_1p08V_125C_flow shift_fast_1p32V_m40C_flow shift_slow_1p08V_125C_flow, 0 new sinks; no arrival changed; least budget left 0.0512 ns at u_oscillator/table_wdata[0]$_DFFE_PP_/CLK (func_fast_1p32V_m40C_flow)

On the bad inputs of tests/cases/eco_arrival_moved.tsv, nine sinks moved
each by its own late and early shift, it named exactly the four moved beyond
their budget and none of the five moved within it (among them
``lockup_3_out`` 0.5 ns earlier and the flop that feeds it 0.3 ns later)::

    miss func_fast_1p32V_m40C_kit u_ch1/history_wdata[56]$_SDFF_PP0_/CLK: early arrival 0.0500 ns earlier, budget 0.0327 ns (capture setup 6.4737, launch hold 0.0327)
    miss func_fast_1p32V_m40C_kit u_ch1/u_estimator/u_macro/A_CLK: late arrival 0.0400 ns later, budget 0.0291 ns (capture hold 0.0291, launch setup 5.2797)
    miss func_slow_1p08V_125C_flow u_capture/kick_read[58]$_DFFE_PN0P_/CLK: early arrival 0.1000 ns earlier, budget 0.0546 ns (capture setup 0.0546, launch hold 0.5458)
    miss func_slow_1p08V_125C_flow u_capture/u_kick_capture/u_macro/A_CLK: late arrival 0.1000 ns later, budget 0.0546 ns (capture hold 0.2570, launch setup 0.0546)
    FAIL eco compare: 4 misses; 79056 sinks compared at ...

It also failed on a renamed sink (named as missing, its new name listed as
new), a sink on the other edge, a table cut short, another header and a
missing table, and ``eco-budget`` failed on the partition netlist with
twelve delay cells before ``u_output/kick_data[0]`` (setup WNS -3.067 ns at
``u_ch1/u_output/kick_data[0]``). Fourteen hand-made mutants of the
comparison (budgets paired wrongly, late and early swapped, absolute
changes, missing sinks or edges ignored, header and field checks dropped,
the table set not compared, a zero exit on FAIL) and one of the tables
(latch margins set to zero) were each caught by ``eco-compare-fails``; they
were run from a scratch copy and are not kept.

Commands, 4 jobs, with ``B`` the release's build folder::

    make -j4 eco-budget eco-budget-views STA_SIGNOFF=B/signoff ECO_DATABASE=B/tfb_chip/final.odb ECO_VIEWS=B/tfb_channel/views
    make eco-compare ECO_AFTER=build/eco_budget
    make eco-compare ECO_BEFORE=build/eco_budget/views ECO_AFTER=build/eco_budget/views
    make eco-budget-fails eco-compare-fails STA_SIGNOFF=B/signoff

The twelve sessions took 1 min 53 s together.

Limits and what was not run
---------------------------

- No ECO database exists yet, so no ECO was compared; only release 1.0
  against itself and the bad inputs.
- The budget of a sink assumes that the other end of each of its paths
  stays put. A path whose launch moves later and whose capture moves
  earlier loses both changes, and each end can pass its own budget while
  the path fails. A partition moved as a whole is judged by its internal
  paths too, which cannot change. The sign-off and the flat timing check of
  the ECO layout remain the judges; the comparison only screens the clock
  edits before routing.
- Paths between the new registers and existing ones are new and have no
  budget here. Changes of clock reconvergence pessimism are not modelled.
- The latch margin assumes that a latch's output follows its input one for
  one while it borrows.
- Over the flat netlist a partition clock pin's arrival is that of its
  earliest load inside the partition, not of the pin.
- The tables hold 0.1 ps. The comparison does not judge skew; the
  ``core_clk`` skew limit is the flat clock check's.
- A comparison needs both folders from the same kind of session (flat with
  flat, database with views with database with views); mixed, it fails on
  the sinks that one of them lacks.
- Endpoint tables list every endpoint of the timer, the antenna diode
  inputs with no slack among them (``inf``).
- The cause of the 0.085 ns between the flat partition and its timing view
  at ``lockup_3_out`` was not found.
- Not run: the sign-off, ``make signoff`` and CI; no target of this record
  is in CI.
