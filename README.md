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

![routed chip, the last finished layout of release 1.1: run chip-route-25 after its repair and clock stages (chip-repair-4, commit 022f1c9)](runs/chip_repair_3_final.png)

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
| 1.1 | not released | none yet | `LANE_ERRORS` and `clear_counts`, and the receive-lane repairs (a missing word drops ready, good-parity markers, a restarted measured turn), on a new chip layout | not signed off: the committed flow has not yet finished a build from an empty build folder (`clean-build-5` and `clean-build-6`, runs/clean_build_4.rst and runs/clean_build_6.rst). The last finished layout, of commit `022f1c9` (`chip-repair-4`, made on `chip-route-25`'s build with earlier stages kept by hand), passes the whole sign-off (`chip-signoff-18`), every own check (`chip-checks-19`, `latency-6`) and `signoff run --release` at both levels (`chip-release-2`, `channel-release-2`), and was handed off and read back (`handoff-4`) |

## Status

Release 1.0 is signed off at both levels, from one `make signoff` of
commit `6379abb` from an empty build folder (`channel-signoff-7`,
`chip-signoff-10` on layout `chip-route-22`, `chip-checks-15`, and the
release runs `channel-release-1` and `chip-release-1`, all `SIGNOFF PASS`;
runs/chip_route_22.rst), and was built again so twice with the same
netlist and DEF (runs/clean_build_2.rst, runs/clean_build_3.rst).

Release 1.1's RTL and testbench changes pass every run of the testbench
(runs/bench_6.rst, runs/bench_7.rst). Release 1.1 is not signed off: the
committed flow has not yet finished one `make signoff` from an empty build
folder (runs/clean_build_4.rst, runs/clean_build_6.rst).

- `clean-build-5`, `make signoff FLOW_THREADS=10 JOBS=5` of commit
  `9439313` from an empty build folder. The partition, built from the RTL
  of 1.0, passes its whole sign-off (`channel-signoff-14`, `SIGNOFF PASS
  tfb_channel: 30 passed`, setup +0.269 ns, hold +0.095 ns) and its release
  run (`channel-release-3`). The chip's flow stopped in its second trim
  route (`5_3_retrim_route`), whose fresh global route ended with 2,239
  gcells of overflow on TopMetal1 and TopMetal2 (GRT-0116), where the chip
  holds its clock nets. Two trials of that stage on the same database, one
  allowing the overflow (`chip-trial-1`, 589 shorts and spacing faults
  left along the west pad ring) and one with the clock nets from Metal3 up
  (`chip-trial-2`, 655 left after 31 of 64 iterations when it was stopped),
  did not route clean.
- `clean-build-6`, the same from commit `b5627bf`, with the routes after
  the trims brought in as they were mended (runs/clean_build_6.rst). The
  partition passes again with the same figures (`channel-signoff-15`,
  `channel-release-4`). With the clock nets of the fresh global route
  allowed from Metal3 up, the second trim route's overflow fell from 2,239
  routing cells to 5. Routing every signal net afresh left the cordic's
  request paths 0.873 ns short of setup, so the flow keeps the earlier
  guides of every unchanged net, widens the changed nets' new guides by a
  routing cell, and repairs nothing on the fresh route's estimates after
  the trims (`bf8f27a`). Run by hand on that build's trimmed chip, every
  route of that flow up to `5_4_eco` ended with no violations, at func
  setup 0.000 ns and hold +0.140 ns (`chip-trial-4`, `chip-trial-5`).
  make has not yet run those stages from an empty folder, and no chip of
  that flow has reached its final stage or sign-off.
- The last finished layout of 1.1 is that of commit `022f1c9`: run
  `chip-route-25` with its repair stages (`chip-repair-1`,
  `chip-repair-2`) and the clock stage `5_10_clock` (`chip-repair-4`),
  made on one build with make told to keep the stages before them
  (`make -o`). Those earlier stages read the kit's standard-cell Liberty,
  and the clock stage's edit names three cells of that build
  (runs/chip_route_25.rst, runs/chip_repair_3.rst). On that layout
  `chip-signoff-18` gives `SIGNOFF PASS tfb_chip: 31 passed` with DRC and
  LVS clean, `chip-checks-19` passes every own check (`core_clk` skew
  0.485 ns at slow), `latency-6` passes at most 21.133 core cycles,
  `chip-release-2` and `channel-release-2` pass `signoff run --release`,
  and `handoff-4` was handed off and read back.
- The stages of that layout after its DAC stage (`5_5_eco` to `5_9_eco`,
  `5_8_scan`, `5_9_skew` and `5_10_clock`) are no longer targets. Their
  scripts (flow/tfb_chip/scan_order.tcl, flow/tfb_chip/request_skew.tcl,
  flow/tfb_chip/clock_skew.tcl) stay in the tree outside the build and CI,
  and run at commit `43a73f1`. The flow now adds the DAC drivers and makes
  the last repair in one stage, `5_4_eco`, and every route after the first
  keeps the earlier guides of each net that no edit changed.

The ECO that added the counters alone to the 1.0 layout was signed off
(`eco-signoff-5`, `eco-release-1`) and never released. Its scripts and
configuration stay in the tree outside the build and CI and run at commit
`f65cd9f` (runs/clean_build_3.rst).

signoff/pending lists the sign-off's items that release 1.1 misses, with
their figures and causes; it is empty.
The known limits of the checks are listed at the end of the integration
manual and in runs/chip_route_22.rst. Run records are in runs/, with the
table in runs/runs.csv and the recorded figures in runs/signoff.csv.

| target | limit | partition (`channel-signoff-11`) | chip 1.1, last finished layout, of commit `022f1c9` (`chip-repair-4`; `chip-signoff-18`, `chip-checks-19`, `latency-6`) | chip 1.0 (`chip-signoff-10`, `chip-checks-15`) |
|---|---|---|---|---|
| setup, func, slow_1p08V_125C | >= 0 | +0.244 ns | 0.000 ns, a scan_out latch that borrows 0.18 ns; flat 0.000 ns | 0.000 ns; flat 0.000 ns |
| hold, func, slow and fast | >= 0 | +0.047 ns | +0.152 ns at fast; flat +0.051 ns at fast | +0.051 ns at fast; flat +0.029 ns at fast |
| setup and hold, shift, slow and fast | >= 0 | met (setup +23.965 ns, hold +0.047 ns) | met (setup +0.387 ns at slow, hold +0.152 ns at fast); flat met | met (setup +1.068 ns at slow, hold +0.051 ns at fast); flat met |
| core_clk insertion from the pad, flat | <= 6.0 ns | 1.546 ns from its pin at slow (the sign-off's clock latency) | 3.917 to 4.402 ns at slow, 1.636 to 2.009 ns at fast | 3.339 to 3.939 ns at slow, 1.402 to 1.789 ns at fast |
| core_clk skew over every sink, flat | <= 0.7 ns | 0.195 ns inside the partition | 0.485 ns at slow, 0.374 ns at fast, over 9,332 sinks | 0.600 ns at slow, 0.387 ns at fast, over 9,259 sinks |
| port skew at the port registers | per signoff | 0.140 ns | 0.195 ns (core_clk, func, slow, against 0.5 ns); 0.400 ns in shift against 1.2 ns | 0.337 ns (core_clk, func, slow, against 0.5 ns); 0.446 ns in shift against 1.2 ns |
| clock pin slew at typical | <= 150 ps | 38.5 ps | 130.4 ps | 111.3 ps |
| electrical (slew, capacitance, fanout) | per signoff | pass | pass | pass |
| ADC capture spread, margins; DAC pin skew | <= 0.6 ns, >= 0 | - | spread 0.196 ns at most; least margin 0.274 ns | spread 0.308 ns at most; least DAC margin 0.096 ns |
| static IR drop | 1% partition, 2% top | 0.14% | 0.62% (7.40 mV) | 0.61% (7.27 mV) |
| DRC, LVS | clean | clean | clean (filled and sealed stream) | clean (filled and sealed stream) |
| scan chains | every chain shifts | 1 chain of 1,817 | 4 chains of 2,635 each | 4 chains of 2,617, 2,617, 2,617, 2,616 |
| kicks per bunch clock | >= 1.0 | 1.0 | 1.0 | 1.0 |
| ADC pin to DAC pin latency | <= 24 core cycles | 19.441 cycles at most | 19.441 cycles at most, RTL and netlists; 21.133 cycles pin to pin at any ADC phase (`latency-6`) | 19.441 cycles at most, RTL and netlists (`latency-2`) |
| lines and branches covered | 90% | 98.3%, 95.8% | 98.1%, 96.4% | 97.9%, 96.0% |
| mutants caught | 85%, 70% in control | 96.7%, control 100% | 96.7%, control 19 of 20 (95%) | 96.7%, control 100% |
| power (workload) | - | 23.7 mW | 192.0 mW, the four partitions included | 188.3 mW, the four partitions included |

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
