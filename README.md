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

![routed chip, run chip-route-3](runs/chip_route_3.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst. The RTL is
frozen at commit `e924a8b`; a later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Status

The partition `tfb_channel` is signed off: run `channel-signoff-2` gave
`SIGNOFF PASS` on its routed layout. The chip `tfb_chip` is not signed off.
Its second whole run, `chip-signoff-2`, on the routed, filled and sealed chip
of `chip-route-3`, ended `SIGNOFF FAIL`: DRC, LVS, gatesim and every check but
slack, clocks and electrical pass, and those three fail on the misses listed
in signoff/pending. The project's own checks on its results are in
`chip-checks-2`. A later layout, `chip-route-4`, from the flow as it now stands,
met setup in `func` and missed hold there by 0.065 ns in a partial run of
slack, clocks and electrical (`chip-partial-4`), but misses rst_n removal in
`shift` by 0.671 ns; it has had no whole run. `make signoff` has not yet been run end to end
from a clean checkout; the stages of these runs were run one by one. Run
records are in runs/, with the table in runs/runs.csv and the figures of the
recorded runs in runs/signoff.csv.

| target | limit | partition (`channel-signoff-2`) | chip (`chip-signoff-2`, `chip-checks-2`) |
|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | -0.255 ns on 18 endpoints (CORDIC request select); flat -0.796 ns (a lockup latch into a partition's chain) |
| hold, func, slow and fast | >= 0 | +0.047 ns | -0.248 ns at slow, -0.445 ns at fast, in the host link; DAC pins met |
| setup and hold, shift, slow and fast | >= 0 | met (hold +0.047 ns) | scan_out setup -0.861 ns; rst_n removal -0.151 ns at fast; hold -0.445 ns |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.546 ns inside the partition | 4.28 to 6.14 ns at slow, 2.02 to 3.00 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.195 ns inside the partition | 1.86 ns at slow, 0.98 ns at fast (partitions and SRAMs 4.32 to 4.60 ns; lockup latches and the core reset synchronizer 5.15 to 6.14 ns) |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.24 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | setup margin 0.107 ns, hold margin 0.427 ns at least (slow) |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.3 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 22.3% routed (pad-limited die) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles (RTL, Icarus) |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | - | 19.441 cycles at most, spread 0 ns between channels |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7%, control 100% | 96.7%, control 100% |
| power (workload) | - | 23.7 mW | 189.4 mW, the four partitions included |

The chip's misses, their figures and causes are in signoff/pending and in the
run records runs/chip_balance.rst, runs/chip_signoff_2.rst and
runs/chip_checks_2.rst. The DAC hold multicycle of the constraints rests on a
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
