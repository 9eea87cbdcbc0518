# Genesee-TFB

Genesee-TFB is a four-channel bunch-by-bunch transverse feedback processor for a
collider ring of 512 bunch slots at 34 ns spacing, built in IHP SG13G2 at
117.6 MHz. Each channel takes one ADC word per bunch, runs a per-bunch FIR
across turns whose taps an LMS updater rewrites every turn, identifies the
plant's gain with an injected excitation, and returns one kick per bunch. One
channel partition (`tfb_channel`) is hardened and placed four times around the
shared top logic (`tfb_chip`): receive and transmit lanes, the bunch schedule,
the excitation oscillator, a shared CORDIC, capture memories and the host link.
The design holds 15 SRAMs.

![routed chip, run chip-route-14](runs/chip_route_14.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off. The chip `tfb_chip` is not.

`make signoff` ran end to end from an empty build folder on a clean checkout
of commit `f77e223`, whose flow is that of the last commit, in 183 minutes on
8 threads (runs/chip_route_14.rst). The partition's whole run
`channel-signoff-4` gave `SIGNOFF PASS`. The chip's layout `chip-route-14`
and its whole run `chip-signoff-7` ended `SIGNOFF FAIL` on one setup endpoint
at slow (-0.840 ns, from the bunch schedule to a receive lane's flag), on
the record, whose slack figures were then written from this layout, and on a
pending row that covered nothing and is removed. DRC, LVS, electrical, clock
pin slew (128.7 ps against 150 ps at typical), IR drop, power, gatesim,
equivalence, bench, coverage and mutants pass. Its own checks
`chip-checks-12` pass utilization, the shift-capture proof, scan shift of
every chain of both levels, reset-x and the lane table, and fail flat `func`
setup (-0.984 ns on 8 endpoints) and `core_clk` skew (1.311 ns at slow,
0.747 ns at fast, set by five lockup latches on early feeds). Every miss, with
its cause, is in signoff/pending. Run records are in runs/, with the table in
runs/runs.csv and the recorded figures in runs/signoff.csv.

| target | limit | partition (`channel-signoff-4`) | chip, `make signoff` from empty at `f77e223` (`chip-signoff-7`, `chip-checks-12`) | chip, earlier layout (`chip-signoff-6`, `chip-checks-11`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | -0.840 ns on one endpoint; flat -0.984 ns on 8 endpoints | met; flat -0.246 ns on 5 endpoints |
| hold, func, slow and fast | >= 0 | +0.047 ns | +0.058 ns; flat +0.029 ns | met; flat +0.020 ns |
| setup and hold, shift, slow and fast | >= 0 | met | met (setup +1.431 ns at slow); flat met | met; flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.485 ns mean from its pin (views of `chip-route-14`) | 3.00 to 4.31 ns at slow, 1.29 to 2.04 ns at fast | 3.28 to 4.58 ns at slow |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.207 ns inside each partition, flat (`chip-checks-12`) | 1.311 ns at slow (0.500 ns without five latches), 0.747 ns at fast | 1.295 ns at slow, 0.644 ns at fast |
| clock pin slew at typical | <= 150 ps | pass | 128.7 ps | 159.5 ps |
| electrical (slew, capacitance, fanout) | per signoff | pass | pass | pass |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.427 ns at most | 0.420 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners | met at both corners |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | least margin 0.099 ns | least margin 0.118 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.3 mV) | 0.61% (7.3 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | clean |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 24.2% routed (pad-limited die) | 23.9% routed |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 | the same |
| no control output unknown after reset | none | - | none in 12,288 core cycles | none |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most (run `latency-1` on the netlists of `chip-route-11`) | 19.441 |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 100% | 96.7%, control 95.0% |
| power (workload) | - | 23.7 mW | 190.0 mW, the four partitions included | 189.3 mW |

The DAC hold multicycle of the constraints rests on a testbench assertion,
and the bound on the ADC data pins in `shift` on `check-shift-capture`. The
testbench's weaknesses and the mutants that no pin test tells apart are
listed in runs/bench_4.rst. The integration manual, doc/integration.rst,
still gives the figures of `chip-route-11`, each under its run.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, testbench, mutants and coverage at both levels, the partition flow through global placement, early sign-off of both levels and the floorplan check |
| `make channel-place`, `make chip-place` | synthesis and the flow through global placement of one level |
| `make layout` | both levels to GDS, the partition first, with its timing views written one corner a session; the chip's stream gets the project's seal ring and density fill (flow/fill.py) |
| `make signoff` | `make layout`, the whole sign-off of each level, then the project's own checks |
| `make own-checks` | the project's own checks on the results of the whole sign-off runs |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, build/handoff: both GDS files, the partition's LEF and Liberty views, the final netlists, the flow's extracted SPEF, each level's constraints for both modes, and the chip's pin list (pins.csv, with pad cell, edge and position) |

The project's own checks cover what the sign-off command does not measure:

| target | check |
|---|---|
| `check-utilization` | utilization of each level as the plan defines it, chains and floorplan rules on the routed databases |
| `check-shift-capture` | the proof behind the `shift` constraints' bound on the ADC data pins (the ADC capture flops take their scan enable from `scan_en`) |
| `check-sim` | a scan shift simulation through every chain of both final netlists, and a four-state Icarus simulation of the chip RTL in which no output pin is unknown after reset |
| `check-finish-fails` | flow/fill.py refuses a stream that holds a seal ring, and flow/check_sealring.py a stream without one |
| `check-sta` | flat timing of the chip across the hierarchy in both modes at slow and fast, `core_clk` insertion and skew over every sink, and the per-lane ADC capture and DAC pin table at both corners |

Each of these is also run on a bad input that it must fail (the `-fails`
targets and tests/cases).

The project needs the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.
