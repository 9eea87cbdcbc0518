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

![routed chip, run chip-route-20](runs/chip_route_20.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off. The chip `tfb_chip` is not.

`make signoff` ran end to end from an empty build folder on a clean checkout
of commit `abec483` in 235 minutes on 7 threads (runs/chip_route_20.rst). The
partition's whole run `channel-signoff-6` gave `SIGNOFF PASS`. The chip's
layout `chip-route-20` met every setup, hold and clock item of its whole run
`chip-signoff-9`, and every own check passed in `chip-checks-14`, the flat
`core_clk` skew included (0.597 ns at slow, 0.385 ns at fast, against
0.7 ns). The run still ended `SIGNOFF FAIL`. DRC found one TM2.bR marker, a
clock wire on TopMetal2 2.68 um from the core ring where the rule asks
5.0 um, which stands in signoff/pending. The slack and clocks checks failed
only on two pending rows that then covered nothing, and the record on one
changed count. The rows have been taken out, a run of the slack, exceptions
and clocks checks alone on the same build then passed, and the figures were
recorded from it. LVS, electrical, IR drop, power, gatesim, equivalence,
bench, coverage and mutants pass.

The chip is signed off once a `make signoff` from an empty build folder
gives `SIGNOFF PASS` at both levels with every own check passing. The next
run needs the TopMetal2 keep-out that the pending row describes. Run records
are in runs/, with the table in runs/runs.csv and the recorded figures in
runs/signoff.csv.

| target | limit | partition (`channel-signoff-6`) | chip, `make signoff` from empty at `abec483` (`chip-signoff-9`, `chip-checks-14`) | chip, `make signoff` from empty at `b1e72d1` (`chip-signoff-8`, `chip-checks-13`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | 0.000 ns; flat 0.000 ns | -0.060 ns on 11 SRAM read endpoints; flat -0.108 ns on 16 endpoints |
| hold, func, slow and fast | >= 0 | +0.047 ns | +0.053 ns at fast; flat +0.029 ns at fast | +0.001 ns at fast; flat -0.036 ns at fast on 8 SRAM inputs |
| setup and hold, shift, slow and fast | >= 0 | met | met (setup +1.050 ns at slow, hold +0.053 ns at fast); flat met | met; flat setup met, flat hold -0.036 ns at fast (the same SRAM inputs) |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.485 ns mean from its pin (views of the `abec483` run) | 3.36 to 3.95 ns at slow, 1.41 to 1.80 ns at fast | 3.32 to 4.66 ns at slow, 1.44 to 2.07 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.207 ns inside each partition, flat (`chip-checks-13`) | 0.597 ns at slow, 0.385 ns at fast | 1.337 ns at slow, 0.627 ns at fast |
| clock pin slew at typical | <= 150 ps | pass | 108.7 ps | 277.0 ps at `lockup_1_in` |
| electrical (slew, capacitance, fanout) | per signoff | pass | pass | pass |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.303 ns at most | 0.231 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners | met at both corners |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | least margin 0.096 ns | least margin 0.115 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.27 mV) | 0.61% (7.28 mV) |
| DRC, LVS | clean | clean | DRC: one TM2.bR marker (pending); LVS clean | clean (filled and sealed stream) |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 23.8% routed (pad-limited die) | 24.0% routed (pad-limited die) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles | none in 12,288 core cycles |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most (bench) | 19.441 cycles at most (bench) |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 100% | 96.7%, control 100% |
| power (workload) | - | 23.7 mW | 188.3 mW, the four partitions included | 189.1 mW, the four partitions included |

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
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, build/handoff: both GDS files, the partition's LEF and Liberty views, the final netlists, the flow's extracted SPEF, each level's constraints for both modes, the chip's LEF and pin list (pins.csv, with pad cell, edge and position), the lane table and the margins at the pins |
| `make check-handoff` | reads every hand-off view back into the tool that would use it (KLayout, OpenROAD, OpenSTA) and checks the pin list and manifest |
| `make latency` | after `make signoff`, the latency test over a bunch period of ADC clock phases on the chip RTL and on both levels' final netlists together |

The project's own checks cover what the sign-off command does not measure:

| target | check |
|---|---|
| `check-utilization` | utilization of each level as the plan defines it, chains and floorplan rules on the routed databases |
| `check-shift-capture` | the proof behind the `shift` constraints' bound on the ADC data pins (the ADC capture flops take their scan enable from `scan_en`) |
| `check-sim` | a scan shift simulation through every chain of both final netlists, and a four-state Icarus simulation of the chip RTL in which no output pin is unknown after reset |
| `check-finish-fails` | flow/fill.py refuses a stream that holds a seal ring, and flow/check_sealring.py a stream without one |
| `check-sta` | flat timing of the chip across the hierarchy in both modes at slow and fast, `core_clk` insertion and skew over every sink, and the per-lane ADC capture and DAC pin table at both corners |
| `check-pins` | the worst setup and hold margin of each pin group against its budget, flat, in both modes at slow and fast (run by `make handoff`) |

Each of these is also run on a bad input that it must fail (the `-fails`
targets and tests/cases).

The project needs the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.
