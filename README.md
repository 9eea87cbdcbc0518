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

![routed chip of run clean-build-8, the committed flow's build of release 1.1 from an empty build folder at commit 00babbe, which fails the chip's sign-off (runs/clean_build_8.rst)](runs/clean_build_8_final.png)

The specification is Genesee-TFB plan, the pins, ports and register map are
in Genesee-TFB interface, and the faults found in the plan are in
Genesee-TFB design review, all under doc/. The board and chip integration
reference is Genesee-TFB integration. rtl/ holds the RTL of release 1.0 as
released and is not edited. Release 1.1's changes are the patches
patches/lane_errors.patch and patches/lane_recovery.patch, with their
testbench runs in patches/lane_errors_tests.patch and
patches/lane_recovery_tests.patch, and a testbench addition of excitation
table traffic in patches/excitation_table_tests.patch. Make applies them to
copies in build/src. The chip is built from those copies and the partition
from rtl/, which no patch touches.

## Releases

| release | commit | tag | what it holds | state |
|---|---|---|---|---|
| 1.0 | `cb2fa41` | `v1.0` | the design as specified | signed off at both levels |
| ECO of the counters | `f65cd9f` | none | `LANE_ERRORS` and `clear_counts` alone, by a functional ECO on the 1.0 layout | signed off (`eco-signoff-5`, `eco-release-1`) and never released; its scripts (eco/, signoff/tfb_chip_eco.toml, scripts/eco_*) stay in the tree outside the build and CI, and run at that commit |
| 1.1 | not released | none | `LANE_ERRORS` and `clear_counts`, and the receive-lane repairs (a missing word drops ready, good-parity markers, a restarted measured turn), on a new chip layout | not signed off: the committed flow's last finished build from an empty build folder (`clean-build-8`, commit `00babbe`) passes the partition's sign-off and fails the chip's (clocks, electrical, record; electrical and record stand in signoff/pending, and clocks passes on `chip-trial-8`); the build of `8abd349` (`clean-build-9`) passes the partition and does not reach the chip's GDS. The last chip layout that passes the whole sign-off, own checks and `--release` at both levels is that of commit `022f1c9` (`chip-repair-4`; `chip-signoff-18`, `chip-checks-19`, `latency-6`, `chip-release-2`, `channel-release-2`, `handoff-4`), made with earlier stages kept by hand |

## Status

Release 1.0 is signed off at both levels, from one `make signoff` of
commit `6379abb` from an empty build folder (`channel-signoff-7`,
`chip-signoff-10` on layout `chip-route-22`, `chip-checks-15`, and the
release runs `channel-release-1` and `chip-release-1`, all `SIGNOFF PASS`;
runs/chip_route_22.rst), and was built again so twice with the same
netlist and DEF (runs/clean_build_2.rst, runs/clean_build_3.rst).

Release 1.1's RTL and testbench changes pass every run of the testbench
(runs/bench_6.rst, runs/bench_7.rst). **Release 1.1 is not signed off.**

- `clean-build-8` is one `make signoff FLOW_THREADS=10 JOBS=5` of commit
  `00babbe` from an empty build folder, with no stage kept or run by hand
  (runs/clean_build_8.rst). Every stage of both levels ran, every detailed
  route ended with no violations, and both levels reached their GDS and
  whole sign-off. The partition, built anew from the RTL of 1.0, passes
  (`channel-signoff-16` and `channel-release-5`, `SIGNOFF PASS
  tfb_channel: 30 passed`). The chip fails (`chip-signoff-19` and
  `chip-release-3`, `SIGNOFF FAIL tfb_chip: 28 passed; failed: clocks,
  electrical, record`): the second clock trim hung scan lockup latch
  `lockup_1_617` on the `host_clk` root net 1,717 um away (clock pin slew
  2.37 ns at typical against 150 ps), a delay-cell chain of the last shift
  repair breaks the slew and capacitance limits, and runs/signoff.csv
  holds the figures of the layout of commit `022f1c9`. These stand in
  signoff/pending with their figures and causes. Every own check of the
  project passes on that build (`chip-checks-20`): `core_clk` skew 0.506 ns
  at slow and 0.435 ns at fast over 9,332 sinks, insertion 4.646 ns at
  most, the lane table, every chain shifting, the four-state reset run, and
  flat timing of both modes at both corners, the `host_clk` lockup paths
  included (hold +0.100 ns at fast). The latency run passes (`latency-7`,
  at most 21.043 core cycles pin to pin at any ADC phase, equal on all
  channels). No hand-off was made of it, and 1.1 is not tagged.
- `clean-build-9` is one `make signoff FLOW_THREADS=10 JOBS=5` of commit
  `8abd349` from an empty build folder (runs/clean_build_9.rst). It holds
  two changes: the clock trims feed a register or latch anew only from a
  net within 200 um of it (`543e409`), and the unrouted `shift` repairs
  after the trims repair slew and capacitance themselves, with the test
  controls freed, and then hold again (`8abd349`). The partition passed
  again (`channel-signoff-17`, and `channel-release-6` with the lock
  compared, `SIGNOFF PASS tfb_channel: 30 passed`). Neither trim fed the
  lockup latch from the `host_clk` root. **The chip did not reach its
  GDS**: its last stage (`5_4_eco`) stayed 78 minutes in the global
  router's incremental update after its repair and was stopped by hand.
  A full global route in its place routed clean and then stopped in the
  antenna round with DRT-0352 (`chip-trial-7`); with the stage's written
  guides read again for the antenna round as well, the stage ended with
  no violation and no antenna left, setup 0.000 ns and hold +0.116 ns in
  the flow's view, on a copy of that build (`chip-trial-8`). Both changes
  are in `2ee9ce1`. A sign-off of `electrical` on that trial still fails
  on the delay-cell chain of `clean-build-8` (505.2 fF against 300 fF), so
  `8abd349` does not mend it (runs/clean_build_9.rst, signoff/pending);
  its `clocks` passes every item (clock pin slew 137.19 ps at typical
  against 150 ps), so the 200 um reach mends the lockup latch's miss, and
  that pending row was removed.
  No build from an empty folder has been run with them,
  and none of the chip has been signed off since `clean-build-8`. So the
  last finished chip layout of the committed flow from an empty folder is
  still that of `clean-build-8`, commit `00babbe` (signoff/pending).
- The last chip layout of 1.1 that passes the whole sign-off is that of
  commit `022f1c9`: run `chip-route-25` with its repair stages
  (`chip-repair-1`, `chip-repair-2`) and the clock stage `5_10_clock`
  (`chip-repair-4`), made on one build with make told to keep the stages
  before them (`make -o`), not by one `make signoff` from an empty folder
  (runs/chip_route_25.rst, runs/chip_repair_3.rst). On it `chip-signoff-18`
  gives `SIGNOFF PASS tfb_chip: 31 passed`, `chip-checks-19` passes every
  own check, `latency-6` passes, `chip-release-2` and `channel-release-2`
  pass `signoff run --release`, and `handoff-4` was handed off and read
  back.
- Stages and scripts that the committed flow no longer runs stay in the
  tree, outside the build and CI: the stages of the `022f1c9` layout after
  its DAC stage (flow/tfb_chip/scan_order.tcl,
  flow/tfb_chip/request_skew.tcl, flow/tfb_chip/clock_skew.tcl) run at
  commit `43a73f1`, and the functional ECO that added the counters alone
  to the 1.0 layout, signed off (`eco-signoff-5`, `eco-release-1`) and
  never released, with its scripts and configuration (eco/,
  signoff/tfb_chip_eco.toml, scripts/eco_*), runs at commit `f65cd9f`
  (runs/clean_build_3.rst).

signoff/pending lists the sign-off's items that release 1.1 misses, with
their figures and causes, and the project's own checks that it misses,
under keys without a colon.
The known limits of the checks are listed at the end of the integration
manual and in runs/chip_route_22.rst. Run records are in runs/, with the
table in runs/runs.csv and the recorded figures in runs/signoff.csv.

| target | limit | partition (`channel-signoff-16`) | chip 1.1, committed flow from an empty folder at `00babbe` (`clean-build-8`; `chip-signoff-19`, `chip-checks-20`, `latency-7`) | chip 1.1, last layout that passes sign-off, of commit `022f1c9` (`chip-repair-4`; `chip-signoff-18`, `chip-checks-19`, `latency-6`) | chip 1.0 (`chip-signoff-10`, `chip-checks-15`) |
| --- | --- | --- | --- | --- | --- |
| setup, func, slow_1p08V_125C | >= 0 | +0.269 ns | 0.000 ns; flat 0.000 ns | 0.000 ns, a scan_out latch that borrows 0.18 ns; flat 0.000 ns | 0.000 ns; flat 0.000 ns |
| hold, func, slow and fast | >= 0 | +0.095 ns | +0.140 ns at fast; flat +0.100 ns at fast | +0.152 ns at fast; flat +0.051 ns at fast | +0.051 ns at fast; flat +0.029 ns at fast |
| setup and hold, shift, slow and fast | >= 0 | met (setup +24.336 ns, hold +0.095 ns) | met (setup +0.233 ns at slow, hold +0.140 ns at fast); flat met | met (setup +0.387 ns at slow, hold +0.152 ns at fast); flat met | met (setup +1.068 ns at slow, hold +0.051 ns at fast); flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.553 ns from its pin at slow (the sign-off's clock latency) | 4.140 to 4.646 ns at slow, 1.786 to 2.220 ns at fast | 3.917 to 4.402 ns at slow, 1.636 to 2.009 ns at fast | 3.339 to 3.939 ns at slow, 1.402 to 1.789 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.161 ns inside the partition | 0.506 ns at slow, 0.435 ns at fast, over 9,332 sinks | 0.485 ns at slow, 0.374 ns at fast, over 9,332 sinks | 0.600 ns at slow, 0.387 ns at fast, over 9,259 sinks |
| port skew at the port registers | per signoff | 0.138 ns | 0.116 ns (core_clk, func, slow, against 0.5 ns); 0.550 ns in shift against 1.2 ns | 0.195 ns (core_clk, func, slow, against 0.5 ns); 0.400 ns in shift against 1.2 ns | 0.337 ns (core_clk, func, slow, against 0.5 ns); 0.446 ns in shift against 1.2 ns |
| clock pin slew at typical | <= 150 ps | 46.0 ps | **2,369.7 ps at lockup_1_617/GATE_N, failed** (signoff/pending) | 130.4 ps | 111.3 ps |
| electrical (slew, capacitance, fanout) | per signoff | pass | **failed**: 7 slew misses at slow, worst 2.769 ns against 2.507 ns, and 1 capacitance miss, 427.3 fF against 300 fF, on one delay-cell chain (signoff/pending) | pass | pass |
| ADC capture spread, margins; DAC pin skew | <= 0.6 ns, >= 0 | - | spread 0.175 ns at most; least margin 0.178 ns | spread 0.196 ns at most; least margin 0.274 ns | spread 0.308 ns at most; least DAC margin 0.096 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.62% (7.42 mV) | 0.62% (7.40 mV) | 0.61% (7.27 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | clean (filled and sealed stream) | clean (filled and sealed stream) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,635 each | 4 chains of 2,635 each | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most, RTL and netlists; 21.043 cycles pin to pin at any ADC phase (`latency-7`) | 19.441 cycles at most, RTL and netlists; 21.133 cycles pin to pin at any ADC phase (`latency-6`) | 19.441 cycles at most, RTL and netlists (`latency-2`) |
| lines and branches covered | 90% | 98.3%, 95.8% | 98.1%, 96.4% | 98.1%, 96.4% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 19 of 20 (95%) | 96.7%, control 19 of 20 (95%) | 96.7%, control 100% |
| power (workload) | - | 23.9 mW | 192.8 mW, the four partitions included | 192.0 mW, the four partitions included | 188.3 mW, the four partitions included |

The DAC hold multicycle of the constraints rests on a testbench assertion,
and the bound on the ADC data pins in `shift` on `check-shift-capture`. The
testbench's weaknesses and the mutants that no pin test tells apart are
listed in runs/bench_4.rst, runs/bench_6.rst and runs/bench_7.rst.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of design, testbench, mutants and coverage at both levels (the chip's on the patched copies), the partition flow through global placement, early sign-off of both levels, the floorplan check and the routes' bad-input test (`check-route-fails`) |
| `make sources` | the patched copies in build/src: rtl/ with the patches of release 1.1, and tb/ and model/ with their testbench patches |
| `make channel-place`, `make chip-place` | synthesis and the flow through global placement of one level |
| `make layout` | both levels to GDS, the partition first, with its timing views written one corner a session; the chip's stream gets the project's seal ring and density fill (flow/fill.py) |
| `make signoff` | `make layout`, the whole sign-off of each level, then the project's own checks and `make latency` with its bad-input test |
| `make own-checks` | the project's own checks on the results of the whole sign-off runs |
| `make handoff HANDOFF_RUN=NAME` | after `make signoff`, build/handoff: both GDS files, the partition's LEF and Liberty views, the final netlists, the flow's extracted SPEF, each level's constraints for both modes, the chip's LEF and pin list (pins.csv, with pad cell, edge and position), the lane table and the margins at the pins |
| `make check-handoff` | reads every hand-off view back into the tool that would use it (KLayout, OpenROAD, OpenSTA) and checks the pin list and manifest |
| `make latency` | run by `make signoff`: the latency test over a bunch period of ADC clock phases on the chip RTL and on both levels' final netlists, with the delays at the pins from the sign-off's extraction at slow and fast |

The project's own checks cover what the sign-off command does not measure:

| target | check |
|---|---|
| `check-utilization` | utilization of each level as the plan defines it, chains and floorplan rules on the routed databases |
| `check-shift-capture` | the proof behind the `shift` constraints' bound on the ADC data pins (the ADC capture flops take their scan enable from `scan_en`) |
| `check-sim` | a scan shift simulation through every chain of both final netlists, and a four-state Icarus simulation of the chip RTL in which no output pin is unknown after reset |
| `check-finish-fails` | flow/fill.py refuses a stream that holds a seal ring, and flow/check_sealring.py a stream without one |
| `check-sta` | flat timing of the chip across the hierarchy in both modes at slow and fast, `core_clk` insertion and skew over every sink, and the per-lane ADC capture and DAC pin table at both corners |
| `check-pins` | the worst setup and hold margin of each pin group against its budget, flat, in both modes at slow and fast (run by `make handoff`) |
| `check-route-fails` | every detailed route of the flow, the first (flow/route.tcl) and the route after an edit (flow/eco.tcl), stops the flow on a route that leaves violations and keeps its database as `*_failed`, on a small design whose nets cross an obstruction on every routing layer (tests/cases/route_wall.tcl), and passes the same design without it (run by `make ci`) |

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
