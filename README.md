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

![routed chip, run chip-route-11](runs/chip_route_11.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off: run `channel-signoff-3`, in a
`make signoff` from an empty build folder, gave `SIGNOFF PASS` with the
figures of `channel-signoff-2`. The chip `tfb_chip` is not signed off.

`make signoff` has run end to end from an empty build folder on a clean
checkout of commit `57000bd` (157 minutes on 8 threads, runs/chip_route_8.rst):
the chip's whole run `chip-signoff-5` ended `SIGNOFF FAIL` on hold, clock pin
slew and electrical, with DRC, LVS, gatesim, equivalence, IR drop and power
passing, and the own checks `chip-checks-8` failed flat timing and `core_clk`
skew.

The flow of commit `6a439b4` (the core reset synchronizer beside the tree's
root, the north host leaves on a repeater, slew repair of the test nets in
`shift`, wires split at 1 mm, the trims routed before the routed repair) made
the latest layout, `chip-route-11`, from the placement of that build. Its whole
run `chip-signoff-6` ended `SIGNOFF FAIL` on one clock item (its electrical
check failed only because a pending row covered nothing, and the row is
gone): every setup, hold, recovery and removal item is met in both modes at every corner, electrical passes, and the one miss is
the clock pin slew of one flop at typical, 159.53 ps against 150 ps. Its own
checks `chip-checks-11` pass utilization, the shift-capture proof, scan shift
of every chain of both levels, reset-x and the lane table, and miss flat
`func` setup by 0.246 ns (worst at one partition's chain head, after its
lockup latch) and `core_clk` skew at slow (1.295 ns against 0.7 ns), which
the lockup latches' clock arrival sets: every sink but the ten lockup
latches lies within 0.469 ns. `chip-route-11`
was built stage by stage in a scratch build with those scripts, not by one
`make signoff`; the misses are in signoff/pending. Run records are in runs/,
with the table in runs/runs.csv and the figures of the recorded run
(`chip-signoff-6`) in runs/signoff.csv.

| target | limit | partition (`channel-signoff-3`) | chip, `make signoff` from empty (`chip-signoff-5`, `chip-checks-8`) | chip, latest layout (`chip-signoff-6`, `chip-checks-11`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | 0.000 ns; flat -0.315 ns on one endpoint | met; flat -0.246 ns on 5 endpoints |
| hold, func, slow and fast | >= 0 | +0.047 ns | -0.0998 ns at fast; flat -0.128 ns | met; flat met (+0.020 ns at fast) |
| setup and hold, shift, slow and fast | >= 0 | met (hold +0.047 ns) | hold -0.053 ns at slow, -0.0998 ns at fast | met; flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.546 ns inside the partition | 3.23 to 5.25 ns at slow | 3.28 to 4.58 ns at slow, 1.37 to 2.01 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.195 ns inside the partition | 2.02 ns at slow, 1.13 ns at fast | 1.30 ns at slow (0.47 ns without the lockup latches), 0.64 ns at fast |
| clock pin slew, port skew | per signoff | pass | 165.6 ps against 150 ps at typical | 159.5 ps against 150 ps at typical on one pin |
| electrical (slew, capacitance, fanout) | per signoff | pass | slew 5.12 ns on the `scan_in[2]` net, 1,064 fF on its pad pin | pass |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.220 ns at most | 0.420 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners | met at both corners |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | least margin 0.116 ns | least margin 0.118 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.60% (7.3 mV) | 0.61% (7.3 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | clean (filled and sealed stream) |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 21.8% routed (pad-limited die) | 23.9% routed |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles | none in 12,288 core cycles |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most | 19.441 cycles at most |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% | 97.9%, 96.0% |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7%, control 100% | 96.7%, control 100% | 96.7%, control 95.0% |
| power (workload) | - | 23.7 mW | 188.4 mW, the four partitions included | 189.3 mW, the four partitions included |

The chip's misses, their figures and causes are in signoff/pending and in the
run records runs/chip_route_8.rst, runs/chip_route_5.rst,
runs/chip_balance.rst, runs/chip_signoff_2.rst and runs/chip_checks_2.rst.
The DAC hold multicycle of the constraints rests on a testbench assertion,
and the bound on the ADC data pins in `shift` on `check-shift-capture`. The
testbench's weaknesses found so far are listed in runs/bench_3.rst. The
bad-input test of `check-clock-flat` is weak: it asks that a partition with a
hundred times the capacitance on its clock net come 0.5 ns after every other
partition, which a layout whose partitions spread by 0.6 ns defeats; it
failed on `chip-route-8` and passed on `chip-route-11` (runs/chip_route_8.rst).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, testbench, mutants and coverage at both levels, the partition flow through global placement, early sign-off of both levels and the floorplan check |
| `make channel-place`, `make chip-place` | synthesis and the flow through global placement of one level |
| `make layout` | both levels to GDS, the partition first, with its timing views written one corner a session; the chip's stream gets the project's seal ring and density fill (flow/fill.py) |
| `make signoff` | `make layout`, the whole sign-off of each level, then the project's own checks |
| `make own-checks` | the project's own checks on the results of the whole sign-off runs |
| `make handoff` | build/handoff: both GDS files, the partition's LEF and Liberty views, the final netlists, the flow's extracted SPEF, each level's constraints for both modes, and the chip's pin list (pins.csv, with pad cell, edge and position) |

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
