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

![routed chip, run chip-route-17](runs/chip_route_17.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off. The chip `tfb_chip` is not.

`make signoff` ran end to end from an empty build folder on a clean checkout
of commit `b1e72d1` in 197 minutes on 7 threads (runs/chip_route_17.rst). The
partition's whole run `channel-signoff-5` gave `SIGNOFF PASS`. The chip's
layout `chip-route-17` and its whole run `chip-signoff-8` ended
`SIGNOFF FAIL`: setup at slow misses by 0.060 ns on 11 SRAM read paths (open
under its pending row), one latch's clock pin has 277.0 ps of slew at
typical against 150 ps, and the record differed from the earlier layout's
figures, which were then recorded from this one. DRC, LVS, electrical, IR
drop, power, gatesim, equivalence, bench, coverage and mutants pass. Its own
checks `chip-checks-13` pass utilization, the shift-capture proof, scan shift
of every chain of both levels, reset-x, the lane table and `core_clk` at
fast, and fail flat `func` setup (-0.108 ns on 16 SRAM read endpoints), flat
hold at fast (-0.036 ns at 8 SRAM inputs) and `core_clk` skew at slow
(1.337 ns). The lane-flag path of the earlier layout (-0.840 ns) and the
half cycle after `lockup_2_in` no longer miss.

The flow of the last commit, `3d22ba9`, adds two trim passes, an SRAM clock
lead, latch feeds from the trunk and no feeds from one-sink leaves. It has
not had a whole run from an empty folder. Run `chip-route-18` (its trims from
the routed stage of `chip-route-16`, without the last change) met every setup
and hold check of the sign-off's slack item, and failed its clocks item on
the one latch. Run `chip-route-19`, the flow of `3d22ba9` from the placed
chip of `chip-route-16`, met the sign-off's slack, clocks and electrical items
in a run of those items alone (setup 0.000 ns, hold +0.017 ns), but its
`core_clk` arrivals at slow still spread over about 1.08 ns, read outside the
project's flat check, so the skew limit is still missed. Every miss, with its cause, is in
signoff/pending. Run records are in runs/, with the table in runs/runs.csv
and the recorded figures in runs/signoff.csv.

| target | limit | partition (`channel-signoff-5`) | chip, `make signoff` from empty at `b1e72d1` (`chip-signoff-8`, `chip-checks-13`) | chip, `make signoff` from empty at `f77e223` (`chip-signoff-7`, `chip-checks-12`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | -0.060 ns on 11 SRAM read endpoints; flat -0.108 ns on 16 endpoints | -0.840 ns on one endpoint; flat -0.984 ns on 8 endpoints |
| hold, func, slow and fast | >= 0 | +0.047 ns | +0.001 ns at fast; flat -0.036 ns at fast on 8 SRAM inputs | +0.058 ns; flat +0.029 ns |
| setup and hold, shift, slow and fast | >= 0 | met | met; flat setup met, flat hold -0.036 ns at fast (the same SRAM inputs) | met (setup +1.431 ns at slow); flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.485 ns mean from its pin (views of the `b1e72d1` run) | 3.32 to 4.66 ns at slow, 1.44 to 2.07 ns at fast | 3.00 to 4.31 ns at slow, 1.29 to 2.04 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.207 ns inside each partition, flat (`chip-checks-13`) | 1.337 ns at slow, 0.627 ns at fast | 1.311 ns at slow (0.500 ns without five latches), 0.747 ns at fast |
| clock pin slew at typical | <= 150 ps | pass | 277.0 ps at `lockup_1_in` | 128.7 ps |
| electrical (slew, capacitance, fanout) | per signoff | pass | pass | pass |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.231 ns at most | 0.427 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners | met at both corners |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | least margin 0.115 ns | least margin 0.099 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.28 mV) | 0.61% (7.3 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | clean (filled and sealed stream) |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 24.0% routed (pad-limited die) | 24.2% routed (pad-limited die) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles | none in 12,288 core cycles |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most (bench) | 19.441 cycles at most (run `latency-1` on the netlists of `chip-route-11`) |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 100% | 96.7%, control 100% |
| power (workload) | - | 23.7 mW | 189.1 mW, the four partitions included | 190.0 mW, the four partitions included |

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
