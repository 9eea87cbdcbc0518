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

![routed chip, run chip-route-22](runs/chip_route_22.png)

The specification is Genesee-TFB plan, the pins, ports and register map are
in Genesee-TFB interface, and the faults found in the plan are in
Genesee-TFB design review, all under doc/. The board and chip integration
reference is Genesee-TFB integration. rtl/ holds the RTL of release 1.0 as
released and is not edited; release 1.1's change is the patch
eco/lane_errors.patch, with its testbench runs in eco/lane_errors_tests.patch,
which make applies to a copy in the build folder.

## Releases

| release | commit | tag | what it holds | state |
|---|---|---|---|---|
| 1.0 | `cb2fa41` | `v1.0` | the design as specified | signed off at both levels |
| 1.1 | not released | none yet | `LANE_ERRORS` and `clear_counts` by a functional ECO on the 1.0 layout (patch eco/lane_errors.patch) | signed off (`eco-signoff-5` and the release run `eco-release-1`, `SIGNOFF PASS`) on the layout `eco-route-18`, made on a 1.0 build from an empty build folder; not released until one `make signoff` of a single commit has passed (see below) |

## Status

Both levels of release 1.0 are signed off. Its figures come from one `make
signoff` from an empty build folder on a clean checkout of commit `6379abb`
(FLOW_THREADS=9, JOBS=5, 02:31 to 06:00 UTC), whose layout flow and
sign-off configuration the release commit carries unchanged
(runs/chip_route_22.rst).

- `channel-signoff-7`: `SIGNOFF PASS`.
- `chip-signoff-10`, on layout `chip-route-22`: `SIGNOFF PASS`.
- `chip-checks-15`: every own check passes, and every bad-input test fails
  as it must.
- `signoff run --release` on the same build: `SIGNOFF PASS` at both levels
  (`channel-release-1`, `chip-release-1`).
- Hand-off `handoff-2` and latency runs `latency-2` and `latency-3` were
  made on that build.

Release 1.0 was rebuilt once more from an empty build folder on a clean
checkout of `01233ee`, whose RTL, flow and sign-off configuration are those
of `cb2fa41`, with FLOW_THREADS=9 and JOBS=5 on 2026-12-25
(runs/clean_build_2.rst): `make layout` (15:04 to 16:58 UTC) gave a chip
netlist and DEF equal byte for byte to those of the clean build of
`cb2fa41` made that morning; `channel-signoff-9` and `chip-signoff-12` gave
`SIGNOFF PASS` (30 and 31 passed, the lock compared), and `make own-checks`
(`chip-checks-16`) passed with the figures of the table below.

Release 1.1's ECO layout is signed off, and all its own checks pass, on a
build from an empty build folder of 2026-12-26 (runs/clean_build_3.rst):

- `clean-build-3`: a clean checkout with an empty build folder and the
  locked files beside it ran `make signoff FLOW_THREADS=9 JOBS=5` from
  02:35 UTC on 2026-12-26. `channel-signoff-10` and `chip-signoff-13` gave
  `SIGNOFF PASS` (30 and 31 passed), the chip's netlist and DEF equal to
  those of release 1.0, and `make own-checks` (`chip-checks-17`) passed
  with the figures of the table below.
- The checkout was fast-forwarded three times while 1.0 was built (changes
  to the ECO's route stage, its goal and pending list only), and make was
  stopped before the ECO's sign-off, since `eco-signoff-4` had found one
  DRC fault on the ECO layout that the run had just made. The ECO was then
  made again from its route stage at `236df5b` (`eco-route-18`), and
  signed off by the recipe of `make signoff-tfb_chip_eco` at `0e1b6fd`.
- `eco-signoff-5`: `SIGNOFF PASS tfb_chip-eco1: 32 passed; not
  applicable: rebuilt, faults`, with nothing pending.
- `eco-checks-2`: `make own-checks-eco` passes, every released sink's clock
  arrival within its own slack against 1.0 (largest change 0.039 ns).
- `eco-release-1`: `signoff run --release` on the same build, `SIGNOFF
  PASS tfb_chip-eco1: 32 passed`.

So release 1.1 has not yet had the one `make signoff` of a single commit,
from an empty build folder, that release 1.0 had; until it has, it is not
released and has no tag. On the same build, `make handoff-eco` wrote the
ECO's hand-off and `make check-handoff` read all 17 views back (`handoff-3`,
runs/handoff_3.rst). Not run for 1.1: the latency run on the ECO's netlist
(`make latency`, whose script builds the bench from rtl/, tb/ and model/ as
released and from the sign-off folders named `tfb_chip` and `tfb_channel`).

The route stage holds the released wires and routes only the new and
changed nets and the released nets that stand in their way (Genesee-TFB
plan, Release 1.1). Before the route it takes every held wire with the
detailed router's patches from the released layout, places the new cells
where the held wires leave their pins an access, and copies every wire back
after each extraction. Its layout routed 1,831 new and changed nets, freed
one released net, held 26,737 released wires as released (their DEF text
equal to the released DEF's), and met setup at its first extraction
(`eco-route-16` to `eco-route-18`). Earlier layouts of the ECO failed their
sign-off on the router's dropped patches (`eco-signoff-2`, `eco-signoff-3`)
or on routing every net again (`eco-signoff-1`).

signoff/pending is empty: no sign-off item of either release is open. The known limits of the
checks are listed at the end of the integration manual and in
runs/chip_route_22.rst. Run records are in runs/, with the table in
runs/runs.csv and the recorded figures in runs/signoff.csv.

| target | limit | partition (`channel-signoff-7`) | chip (`chip-signoff-10`, `chip-checks-15`) |
|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | 0.000 ns; flat 0.000 ns |
| hold, func, slow and fast | >= 0 | +0.047 ns | +0.051 ns at fast; flat +0.029 ns at fast |
| setup and hold, shift, slow and fast | >= 0 | met (setup +23.965 ns, hold +0.047 ns) | met (setup +1.068 ns at slow, hold +0.051 ns at fast); flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.546 ns from its pin at slow (the sign-off's clock latency) | 3.339 to 3.939 ns at slow, 1.402 to 1.789 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.195 ns inside the partition | 0.600 ns at slow, 0.387 ns at fast, over 9,259 sinks |
| port skew at the port registers | per signoff | 0.140 ns | 0.337 ns (core_clk, func, slow, against 0.5 ns); 0.446 ns in shift against 1.2 ns |
| clock pin slew at typical | <= 150 ps | 38.5 ps | 111.3 ps |
| electrical (slew, capacitance, fanout) | per signoff | pass | pass |
| ADC capture spread of a lane | <= 0.6 ns | - | 0.308 ns at most |
| ADC capture margin, setup and hold | >= 0 | - | met at both corners (least setup 2.760 ns, least hold 1.610 ns) |
| DAC pin skew, margin to the 7.0 ns window | >= 0 margin | - | least margin 0.096 ns (lane 2 setup at slow) |
| static IR drop | 1% partition, 2% top | 0.14% | 0.61% (7.27 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) |
| utilization as the plan defines it | 53% starting | 52.9% at the floorplan, 65.2% routed | 23.8% routed (pad-limited die) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| no control output unknown after reset | none | - | none in 12,288 core cycles |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most, RTL and netlists (`latency-2`) |
| lines and branches covered | 90% | 98.3%, 95.8% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 100% |
| power (workload) | - | 23.7 mW | 188.3 mW, the four partitions included |

Release 1.1's ECO layout against the same targets (chip level; the
partition is that of 1.0):

| target | limit | ECO layout `eco-route-18` (`eco-signoff-5`, `eco-checks-2`) |
|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | 0.000 ns (the borrowing latch); flat 0.000 ns |
| hold, func, slow and fast | >= 0 | +0.051 ns at fast; flat +0.029 ns at fast |
| setup and hold, shift, slow and fast | >= 0 | met (setup +1.068 ns at slow, hold +0.051 ns at fast); flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 3.340 to 3.940 ns at slow, 1.402 to 1.789 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.600 ns at slow, 0.387 ns at fast, over 9,323 sinks |
| released sinks' clock arrivals against 1.0 | within each sink's slack | largest change 0.039 ns, least budget left 0.020 ns, 79,056 sink tables |
| port skew at the port registers | per signoff | 0.443 ns |
| clock pin slew at typical | <= 150 ps | 111.3 ps |
| clocks, electrical, IR, LVS, equivalence, routing | per signoff | pass (IR 0.61%, 7.28 mV) |
| DRC | clean | clean (filled and sealed stream) |
| ADC capture spread and margins, DAC pin skew | <= 0.6 ns, >= 0 | spread 0.308 ns, least margin 0.096 ns |
| scan chains | every chain shifts | 4 chains of 2,633, 2,633, 2,633, 2,632 |
| utilization as the plan defines it | - | 24.3% routed |
| cells added, moved | goals 1,420, 0 | 1,347, 0 (628 removed, 0 resized) |
| nets rerouted | goal 2,600 | 2,460 (1,347 new, 484 with changed pins, 628 removed, 1 released net routed again) |
| lines and branches covered; mutants caught | 90%; 85%, 70% in control | 97.9%, 96.0%; 96.7%, control 100% |
| power (workload) | - | 189.0 mW |

The goal of rerouted nets was first set at 1,900 from the cones' new and
input nets alone; the sign-off's figure also counts the nets removed with
the old cones, and the goal was set again from the cone stage's counts with
them, before `eco-signoff-5` (signoff/tfb_chip_eco.toml says how).

The DAC hold multicycle of the constraints rests on a testbench assertion,
and the bound on the ADC data pins in `shift` on `check-shift-capture`. The
testbench's weaknesses and the mutants that no pin test tells apart are
listed in runs/bench_4.rst.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, testbench, mutants and coverage at both levels (the chip's on the patched copies), the partition flow through global placement, early sign-off of both levels and the floorplan check |
| `make sources` | the patched copies in build/src: rtl/ with the patches of release 1.1, and tb/ and model/ with their testbench patches |
| `make channel-place`, `make chip-place` | synthesis and the flow through global placement of one level |
| `make layout` | both levels to GDS, the partition first, with its timing views written one corner a session; the chip's stream gets the project's seal ring and density fill (flow/fill.py) |
| `make signoff` | `make layout`, the whole sign-off of each level, then the project's own checks |
| `make own-checks` | the project's own checks on the results of the whole sign-off runs |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, build/handoff: both GDS files, the partition's LEF and Liberty views, the final netlists, the flow's extracted SPEF, each level's constraints for both modes, the chip's LEF and pin list (pins.csv, with pad cell, edge and position), the lane table and the margins at the pins |
| `make check-handoff` | reads every hand-off view back into the tool that would use it (KLayout, OpenROAD, OpenSTA) and checks the pin list and manifest |
| `make latency` | after `make signoff`, the latency test over a bunch period of ADC clock phases on the chip RTL and on both levels' final netlists, with the delays at the pins from the sign-off's extraction at slow and fast |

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

The project needs these tools, at the versions that the releases were built
and signed off with:

| tool | version |
|---|---|
| `signoff`, the project's sign-off (only `SIGNOFF PASS` is signed off) | 1.6d |
| OpenROAD, with OpenSTA | 26Q2, OpenSTA 3.1.0 |
| OpenROAD-flow-scripts, in `$FLOW_HOME` | the copy in /opt/orfs, which records no version of its own, with its ihp-sg13g2 platform |
| IHP SG13G2 PDK, in `$PDK_ROOT` | 0.3.0 |
| Yosys, with read_slang | 0.69 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30.8 |
| Python | 3.11, with the klayout module in `$PYTHON_EXE` |
| GNU Make, Tcl, tcllib | 4.4.1, 8.6, 2.0 |
