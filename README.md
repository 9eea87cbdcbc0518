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

![chip at global placement, run chip-place-8](runs/chip_place.png)

The specification is doc/plan.rst, the pins, ports and register map are in
doc/interface.rst, and the design review is doc/design_review.rst.

## Status

The design is not signed off. Both levels are synthesized at full size and
globally placed at 117.6 MHz. Clock trees, routing, GDS and the whole sign-off
run have not been done yet, so every layout, power and deck target below is
still open.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup at slow_1p08V_125C, partition | WNS >= 0 | +0.477 ns at global placement, ideal clocks | `ch-place-3c` |
| core_clk setup at slow_1p08V_125C, chip | WNS >= 0 | 0.000 ns at global placement, ideal clocks | `chip-place-8` |
| hold at slow and fast | >= 0 | not judged before the clock tree | none |
| global route overflow, chip | 0 | 0 (congestion estimate after placement) | `chip-place-8` |
| kicks per bunch clock | >= 1.0 | 1.0 | bench `test=workload`, run `bench-1` |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | bench `test=latency`, run `bench-1` |
| latency spread between channels | 0 ns | 0 ns | bench `test=latency`, run `bench-1` |
| mutants caught, partition | 85% of 30, 70% of 20 in control | passed both bars, 3 survivors | `signoff run --only mutants` at this landing |
| mutants caught, chip | 85% of 30, 70% of 20 in control | 26 of 30, passed both bars, 5 survivors | `signoff run --only mutants` at this landing |
| partition cells | planned 16,000 | 23,502 after synthesis without buffers, 27,346 placed | `ch-synth-3`, `ch-place-3c` |
| top cells | planned 12,000 | 17,074 after synthesis without buffers, 22,675 placed | `chip-synth-1`, `chip-place-8` |
| ADC capture spread, DAC pin skew | 0.6 ns, 7.0 ns window | not measured (needs the clock tree and extraction) | none |
| core_clk insertion and skew | 6.0 ns, 0.7 ns | not measured (no clock tree yet) | none |
| static IR drop | 1% partition, 2% top | not measured | none |
| DRC, LVS | clean | not run | none |

The surviving mutants (the CORDIC rotation adder, the host request FIFO's
pointer synchronizer, the reset synchronizer's test bypass, the leak shift
clamp, the register write decode of the leak register, and in the partition the
history shared-access phase, the tick phase and the sweep's flag grant) still
need better tests. Coverage and gate-level runs have not been run.

The partition uses `TAPS` = 3 (record `runs/taps_choice.rst`). The runs and
their records are in runs/, with the table in runs/runs.csv.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, testbench and mutants at both levels, the partition flow through global placement, early sign-off of both levels and the floorplan check |
| `make channel-place`, `make chip-place` | synthesis and the flow through global placement of one level |
| `make signoff` | every level through the whole sign-off |

The project needs the tools of the `chip` machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` is signed off.
