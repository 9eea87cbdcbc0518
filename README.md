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

![routed chip, run chip-route-7](runs/chip_route_7.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off: run `channel-signoff-2` gave
`SIGNOFF PASS` on its routed layout. The chip `tfb_chip` is not signed off.
Its last complete whole run, `chip-signoff-2` (layout `chip-route-3`), ended
`SIGNOFF FAIL` on slack, clocks and electrical, with DRC, LVS, gatesim and
every other check passing. The latest layout, `chip-route-7` (its tree and
routing stages from the scripts of commit `a0bc320`, its routed trims and
repair from those of `ac5b9a3`), has had a partial run of slack, clocks and electrical
(`chip-partial-7`): setup, hold, recovery and removal are met in both modes
at every corner, and every clock check passes; electrical fails on a few long
nets (signoff/pending). The project's own checks on it (`chip-checks-7`) pass
the lane table and the scan shift of every chain, and miss flat timing by
0.439 ns of setup on one path and 0.019 ns of hold, and `core_clk` skew by
0.42 ns. `chip-route-7` has had no whole run, so its DRC, LVS and
the rest are not yet known from a run of their own; the whole runs of the two
layouts before it (`chip-signoff-3`, `chip-signoff-4`) are in
runs/chip_route_5.rst. `make signoff` has not yet been run end to end from a
clean checkout: a build from an empty folder reached the chip's global route
(runs/chip_route_5.rst). Run records are in runs/, with the table in
runs/runs.csv and the figures of the recorded runs in runs/signoff.csv.

| target | limit | partition (`channel-signoff-2`) | chip, whole run (`chip-signoff-2`, `chip-checks-2`) | chip, latest layout (`chip-partial-7`, `chip-checks-7`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | -0.255 ns on 18 endpoints; flat -0.796 ns | met; flat -0.439 ns on one endpoint inside `u_ch2` |
| hold, func, slow and fast | >= 0 | +0.047 ns | -0.248 ns at slow, -0.445 ns at fast | met; flat -0.019 ns at fast on 3 endpoints |
| setup and hold, shift, slow and fast | >= 0 | met (hold +0.047 ns) | scan_out setup -0.861 ns; rst_n removal -0.151 ns; hold -0.445 ns | met; flat hold -0.019 ns at fast on 4 endpoints |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.546 ns inside the partition | 4.28 to 6.14 ns at slow | 3.79 to 4.91 ns at slow, 1.61 to 2.23 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.195 ns inside the partition | 1.86 ns at slow, 0.98 ns at fast | 1.12 ns at slow, 0.62 ns at fast |
| clock pin slew, port skew | per signoff | pass | 440.5 ps against 150 ps | pass |
| electrical (slew, capacitance, fanout) | per signoff | pass | slew 3.90 ns against 2.51 ns | slew 4.18 ns on the `scan_in[2]` net, 946 fF on its pad pin |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.24 ns at most | 0.222 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners | met at both corners (hold 1.283 ns at least) |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | setup 0.107 ns, hold 0.427 ns at least (slow) | setup 0.105 ns, hold 0.449 ns at least (slow) |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.3 mV) | not run |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | not run |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 22.3% routed (pad-limited die) | not run |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles (RTL, Icarus) | (RTL unchanged) |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | (RTL unchanged) |
| ADC pin to DAC pin latency | <= 24 core cycles | - | 19.441 cycles at most | not run |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% | (RTL unchanged) |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7%, control 100% | 96.7%, control 100% | (RTL unchanged) |
| power (workload) | - | 23.7 mW | 189.4 mW, the four partitions included | not run |

The chip's misses, their figures and causes are in signoff/pending and in the
run records runs/chip_balance.rst, runs/chip_signoff_2.rst,
runs/chip_checks_2.rst and runs/chip_route_5.rst. The DAC hold multicycle of the constraints rests on a
testbench assertion, and the bound on the ADC data pins in `shift` on
`check-shift-capture`. The testbench's weaknesses found so far are listed in
runs/bench_3.rst.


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
