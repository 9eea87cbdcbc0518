run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2
ch-synth-taps4,2026-12-22,tfb_channel,synthesis,,,,,,28704,361356
ch-synth-taps3,2026-12-22,tfb_channel,synthesis,,,,,,24567,312509
ch-synth-3,2026-12-22,tfb_channel,synthesis,,,,,,24653,313093
ch-macros-1,2026-12-22,tfb_channel,macro placement (failed),,,,,,,
ch-place-pins-1,2026-12-22,tfb_channel,global placement (failed),,,,,,,
ch-place-taps4,2026-12-22,tfb_channel,global placement,0.172,0.000,-0.671,0,,31271,401732
ch-place-3a,2026-12-22,tfb_channel,global placement,-0.006,-0.038,-0.671,0,,26997,350484
ch-place-3b,2026-12-22,tfb_channel,global placement,0.477,0.000,-0.688,0,,27014,350629
ch-place-3c,2026-12-22,tfb_channel,global placement,0.477,0.000,-0.688,0,,27346,353055
ch-place-abc0,2026-12-22,tfb_channel,global placement,0.127,0.000,-0.680,0,,29489,388559
chip-synth-1,2026-12-22,tfb_chip,synthesis,,,,,,18319,290621
chip-place-1,2026-12-22,tfb_chip,global placement (failed),,,,,,,
chip-place-2,2026-12-22,tfb_chip,global placement,-3.762,,,4937,,,
chip-place-3,2026-12-22,tfb_chip,global placement,-3.780,-124.118,-0.389,10396,,22400,366614
chip-place-4,2026-12-22,tfb_chip,global placement,-2.034,-62.737,-2.731,10456,,22406,366750
chip-place-5,2026-12-22,tfb_chip,global placement,-0.744,-1.809,-0.389,10116,,22364,366364
chip-place-6,2026-12-22,tfb_chip,global placement,0.043,0.000,-0.389,10431,,22362,366362
chip-place-7,2026-12-22,tfb_chip,global placement,0.062,0.000,-0.562,0,,22098,360253
chip-place-8,2026-12-22,tfb_chip,global placement,0.000,0.000,-0.562,0,,22675,364718
bench-1,2026-12-23,tfb_chip,RTL testbench,,,,,,,
ch-route-1,2026-12-23,tfb_channel,detailed route and GDS,0.335,0.000,0.003,0,0,28429,381821
ch-route-3,2026-12-23,tfb_channel,detailed route and GDS,0.251,0.000,0.031,0,0,28744,384081
chip-place-10,2026-12-23,tfb_chip,global placement,-3.481,,,,,,
chip-place-12,2026-12-23,tfb_chip,global placement,-1.335,-5.850,-0.468,9825,,22771,373037
chip-place-13,2026-12-23,tfb_chip,global placement,0.005,0.000,-0.591,0,,22318,369949
chip-cts-1,2026-12-23,tfb_chip,clock tree and repair,-0.565,-2.638,0.101,0,,24647,434275
chip-grt-1,2026-12-23,tfb_chip,global route and repair,0.057,0.000,-0.417,0,,26536,450780
chip-route-1,2026-12-23,tfb_chip,detailed route and GDS,0.035,0.000,-0.000,0,0,26630,451292
chip-place-14,2026-12-23,tfb_chip,global placement,0.011,0.000,-0.591,0,,22317,369913
chip-cts-2,2026-12-23,tfb_chip,clock tree and repair,-0.669,-3.662,0.101,0,,24648,434280
chip-grt-2,2026-12-23,tfb_chip,global route and repair,0.028,0.000,-0.102,0,,26604,451978
chip-route-2,2026-12-23,tfb_chip,detailed route and GDS,-0.207,-0.207,-0.034,0,0,26706,452533
channel-signoff-2,2026-12-23,tfb_channel,whole sign-off (PASS),0.244,0.000,0.047,0,0,28744,384081
chip-signoff-1,2026-12-23,tfb_chip,whole sign-off (FAIL),-0.809,,-1.888,0,157,26706,452530
bench-3,2026-12-23,tfb_chip,RTL testbench,,,,,,,
chip-cts-3,2026-12-23,tfb_chip,clock tree and repair,0.189,0.000,0.102,0,,24738,439571
chip-grt-3,2026-12-23,tfb_chip,clock balance and global route,-0.731,-14.680,0.006,0,,27035,463775
chip-route-3,2026-12-23,tfb_chip,detailed route and GDS,0.165,0.000,-0.557,0,0,27854,472163
chip-grt-4,2026-12-23,tfb_chip,clock balance and global route,-0.610,-12.664,-0.267,0,,27064,463893
chip-route-4,2026-12-23,tfb_chip,detailed route (no GDS),0.176,0.000,-0.103,0,0,27700,469347
chip-signoff-2,2026-12-23,tfb_chip,whole sign-off (FAIL),-0.861,,-0.445,0,0,27854,472163
chip-checks-2,2026-12-23,tfb_chip,own checks (FAIL: flat timing and core_clk),-0.900,,-0.499,,,,
chip-partial-4,2026-12-23,tfb_chip,partial sign-off (slack clocks electrical),-0.806,,-0.671,,,27700,469347
chip-balance-5,2026-12-23,tfb_chip,clock balance stage alone,,,,,,,
chip-route-5,2026-12-23,tfb_chip,detailed route and GDS (no routed repair),0.165,0.000,0.068,204,0,26997,457392
chip-signoff-3,2026-12-23,tfb_chip,whole sign-off of chip-route-5 (FAIL; DRC LVS mutants unfinished at landing),-0.867,,-0.775,,,26997,457392
chip-route-6,2026-12-23,tfb_chip,routed trims and shift repair with slew repair then new route,-0.582,-3.818,0.054,0,0,27268,459321
chip-signoff-4,2026-12-23,tfb_chip,whole sign-off of chip-route-6 (FAIL; DRC LVS mutants gatesim unfinished at landing),-0.874,,-0.036,,,27268,459321
chip-route-7,2026-12-23,tfb_chip,routed trims then shift and func repair and new route,0.176,0.000,0.015,0,0,27219,458829
chip-partial-7,2026-12-23,tfb_chip,partial sign-off (slack clocks electrical; timing and clocks pass),0.249,,0.015,,,27219,458829
chip-checks-7,2026-12-23,tfb_chip,own checks flat timing and core_clk (FAIL),-0.439,,-0.019,,,,
ch-route-4,2026-12-24,tfb_channel,make signoff from an empty build at 57000bd on 8 threads (figures of ch-route-3),0.251,0.000,0.031,0,0,28744,384081
channel-signoff-3,2026-12-24,tfb_channel,whole sign-off of ch-route-4 in make signoff (PASS),0.244,,0.047,,0,28744,384081
chip-route-8,2026-12-24,tfb_chip,make signoff from an empty build at 57000bd on 8 threads,0.000,0.000,-0.135,229,0,27429,462251
chip-signoff-5,2026-12-24,tfb_chip,whole sign-off of chip-route-8 in make signoff (FAIL: slack clocks record; electrical open),0.000,,-0.100,,0,27429,462251
chip-checks-8,2026-12-24,tfb_chip,own checks in make signoff (FAIL: flat timing; core_clk flat and its bad-input test),-0.315,,-0.128,,,,
chip-route-9,2026-12-24,tfb_chip,host north feed; slew repair in shift without case analysis (from chip-route-8's tree stage input on 6 threads),0.059,0.000,0.086,118,0,27310,461188
chip-partial-9,2026-12-24,tfb_chip,partial sign-off of chip-route-9 (slack clocks electrical; clocks pass),-0.053,,0.071,,,27310,461188
chip-route-10,2026-12-24,tfb_chip,core reset synchronizer moved; 1 mm wire limit; trims routed before repair (6 threads),-1.124,-42.709,0.054,237,0,28818,497354
chip-route-11,2026-12-24,tfb_chip,reset spread taken out and reset spread anew from the middle (6a439b4 scripts; 8 threads; from chip-route-8's placement),-0.001,-0.002,0.076,182,0,29218,506448
chip-signoff-6,2026-12-24,tfb_chip,whole sign-off of chip-route-11 (FAIL: clock pin slew at typical on one pin; all slack items met; electrical items pass),0.000,,0.060,,0,29218,506448
chip-checks-11,2026-12-24,tfb_chip,own checks on chip-signoff-6 (FAIL: flat func setup; core_clk skew at slow),-0.246,,0.020,,,,
chip-route-12,2026-12-24,tfb_chip,global route with the flow's estimates and extraction scaled to the sign-off's RC corners (placement redone; stopped after 45 min in the stage's repairs),-0.207,,,,,,
chip-route-13,2026-12-24,tfb_chip,latch; far-sink and partition-buffer tree at nominal RC (5 threads; first attempt stopped at detailed route on DRT-0222; final identical to chip-route-14),-0.506,-0.518,0.057,146,0,29473,511345
channel-signoff-4,2026-12-24,tfb_channel,whole sign-off in make signoff from empty at f77e223 (PASS),0.244,,0.047,,0,28744,384081
chip-route-14,2026-12-24,tfb_chip,make signoff from empty at f77e223 (8 threads; global route -0.116/-0.979 hold -0.199),-0.506,-0.518,0.057,146,0,29473,511345
chip-signoff-7,2026-12-24,tfb_chip,whole sign-off of chip-route-14 (FAIL: setup on one endpoint; record; clocks only for an empty pending row; clock pin slew 128.7 ps),-0.840,,0.058,,0,29473,511345
chip-checks-12,2026-12-24,tfb_chip,own checks on chip-signoff-7 (FAIL: flat func setup; core_clk skew at both corners),-0.984,,0.029,,,,
chip-route-15,2026-12-24,tfb_chip,second repair pass on chip-route-14 (stopped: signal 11 at the first resize),,,,,,,
bench-4,2026-12-24,both,RTL testbench with bench; coverage and mutants at both levels (every checked group passes),,,,,,,
latency-1,2026-12-24,tfb_chip,latency sweep on the RTL and on the netlists of chip-route-11 (pass),,,,,,,
handoff-1,2026-12-24,tfb_chip,hand-off of chip-route-11 with every view read back,,,,,,,
chip-route-16,2026-12-24,tfb_chip,flow of b1e72d1 from the floorplan and partition views of chip-route-14 (8 threads; late flags beside their gates; input latches beside the partitions' scan_in pins; extraction read at the sign-off's units; global route -0.211/-3.016 hold -0.196 overflow 153),-0.108,-0.846,-0.036,153,0,29398,508977
channel-signoff-5,2026-12-24,tfb_channel,whole sign-off in make signoff from empty at b1e72d1 (PASS),0.244,,0.047,,0,28744,384081
chip-route-17,2026-12-24,tfb_chip,make signoff from empty at b1e72d1 (7 threads; equal to chip-route-16 at every stage),-0.108,-0.846,-0.036,153,0,29398,508977
chip-signoff-8,2026-12-24,tfb_chip,whole sign-off of chip-route-17 (FAIL: clocks on lockup_1_in slew 277.0 ps at typical; record; slack open: setup -0.060 ns on 11 SRAM read endpoints),-0.060,,0.001,,0,29398,508977
chip-checks-13,2026-12-24,tfb_chip,own checks on chip-signoff-8 (FAIL: flat func setup at slow and hold at fast; core_clk skew at slow; fast passes),-0.108,,-0.036,,,,
chip-route-18,2026-12-24,tfb_chip,two trim passes with the SRAM lead and latch feeds on the routed database of chip-route-16 (first pass without the latch feeds); sign-off slack met and clocks failed on lockup_1_in 156.25 ps in a run of slack clocks electrical and parasitics,0.000,0.000,0.021,0,0,29504,510055
chip-route-19,2026-12-24,tfb_chip,flow of 3d22ba9 from the placed chip of chip-route-16 (8 threads; 122 min; global route -0.028/-0.028 hold 0.036 overflow 99); sign-off slack and clocks and electrical met in a run of those items; core_clk arrivals at slow 4.009 to 5.087 ns,0.000,0.000,-0.002,99,0,30039,516434
channel-signoff-6,2026-12-25,tfb_channel,whole sign-off in make signoff from empty at abec483 (PASS),0.244,,0.047,,0,28744,384081
chip-route-20,2026-12-25,tfb_chip,make signoff from empty at abec483 (7 threads; clock nets above the leaves given TopMetal1 and TopMetal2; trims to the ninth decile; balance 3.068 to 3.595 ns with 13 groups fed anew; global route -0.036/-0.040 hold 0.057 overflow 168),0.000,0.000,0.036,168,0,29109,504746
chip-signoff-9,2026-12-25,tfb_chip,whole sign-off of chip-route-20 (FAIL: drc TM2.bR 1 marker; slack and clocks only on pending rows that covered nothing; record excepted_endpoints 916 against 912),0.000,,0.053,,1,29109,504746
chip-checks-14,2026-12-25,tfb_chip,own checks on chip-signoff-9 (PASS: flat timing met in both modes at both corners; core_clk skew 0.597 ns at slow and 0.385 ns at fast; lane table spread 0.303 ns margin 0.096 ns),0.000,,0.029,,,,
chip-record-9,2026-12-25,tfb_chip,signoff --only slack exceptions --record on chip-route-20 with the two empty pending rows removed (PARTIAL: both pass; slack 42 of 42),0.000,,0.053,,,,
chip-clocks-9,2026-12-25,tfb_chip,signoff --only clocks on chip-route-20 with the empty pending rows removed (PARTIAL: clocks pass),,,,,,,
chip-grt-21,2026-12-25,tfb_chip,global route of chip-route-20's balanced chip with TopMetal2 keep-outs beside the ring from the power grid on (416f6d5; 4 threads); core_clk trunk and host_clk feeds moved to Metal4 and Metal5; stopped,-0.121,-0.677,-0.320,168,,27454,486876
chip-route-21,2026-12-25,tfb_chip,detailed route of chip-route-20's global routes with the keep-outs only while the detailed router runs (aa510c3; 5 threads); 0 violations; no TopMetal2 segment within 5.0 um of a wide line by probe,,,,,0,,
channel-signoff-7,2026-12-25,tfb_channel,whole sign-off in make signoff from empty at 6379abb (PASS),0.244,,0.047,,0,28744,384081
chip-route-22,2026-12-25,tfb_chip,make signoff from empty at 6379abb (9 threads; 209 min; TopMetal2 keep-outs in detailed routing; global route -0.036/-0.040 hold 0.057 overflow 168; trims to 3.577 and 3.636 ns),0.000,0.000,0.034,168,0,29112,504753
chip-signoff-10,2026-12-25,tfb_chip,whole sign-off of chip-route-22 (PASS: 30 passed; DRC clean),0.000,,0.051,,0,29112,504753
chip-checks-15,2026-12-25,tfb_chip,own checks on chip-signoff-10 (PASS: flat timing met; core_clk skew 0.600 ns at slow and 0.387 ns at fast; lane table spread 0.308 ns margin 0.096 ns),0.000,,0.029,,,,
channel-release-1,2026-12-25,tfb_channel,signoff run --release on the build of channel-signoff-7 (PASS: 30 passed; lock compared),0.244,,0.047,,0,28744,384081
chip-release-1,2026-12-25,tfb_chip,signoff run --release on the build of chip-route-22 (PASS: 31 passed; lock compared),0.000,,0.051,,0,29112,504753
chip-record-10,2026-12-25,tfb_chip,signoff --only size placement routing power slack exceptions bench --record on chip-route-22 (PARTIAL: 7 passed),0.000,,0.051,,,,
chip-record-11,2026-12-25,tfb_chip,signoff --only constrained --record on chip-route-22 (PARTIAL: 1 passed),,,,,,,
latency-2,2026-12-25,tfb_chip,make latency on chip-signoff-10 and channel-signoff-7 (PASS: 46 points; latency 18.000 to 19.441 core cycles; netlists equal the RTL),,,,,,,
handoff-2,2026-12-25,tfb_chip,make handoff of chip-route-22 at 6b56e50 and make check-handoff (PASS: 17 views read back; streams and partition views equal chip-signoff-10's inputs),,,,,,,
latency-3,2026-12-25,tfb_chip,make latency on chip-signoff-10 and channel-signoff-7 with the delays at the pins (PASS: at most 20.986 core cycles pin to pin at any ADC phase with lanes one core cycle apart),,,,,,,
eco-budget-1,2026-12-25,tfb_chip,make eco-budget on chip-signoff-10 and channel-signoff-7 (func setup 0.000 at lockup_3_out borrowing 0.076 ns; least flop +0.055 ns; flat hold +0.029 ns),0.000,,0.029,,,,
bench-5,2026-12-25,tfb_chip,signoff --only design bench mutants coverage on the patched RTL (PASS: 11 runs; mutants 29 of 30),,,,,,,
eco-route-1,2026-12-25,tfb_chip,ECO route of the changed nets alone on the 1.0 database (stopped: DRT-1010 on 108 released nets over four runs),,,,,,,
eco-route-2,2026-12-25,tfb_chip,ECO with every net routed again (final: antennas cleared in two rounds; setup missed on the new cones),-0.386,-2.792,-0.004,0,0,29871,515324
channel-signoff-8,2026-12-25,tfb_channel,signoff run of the partition from make layout on an empty build at cb2fa41 (PASS: 29 passed),,,,,,,
chip-signoff-11,2026-12-25,tfb_chip,signoff run of the chip from the same build (stopped: killed by the kernel for want of memory during DRC),,,,,,,
eco-route-3,2026-12-25,tfb_chip,make signoff-tfb_chip_eco at b5bceb1 on that build: ECO layout (final),0.009,0.000,-0.000,0,0,29872,515351
eco-signoff-1,2026-12-25,tfb_chip,signoff run of tfb_chip-eco1 on eco-route-3 (FAIL: 27 passed; frozen drc record; goals open),0.043,,0.037,,1,29872,515351
eco-frozen-1,2026-12-25,tfb_chip,signoff --only frozen on eco-route-3 with the except list of removed gates (PASS: added 1341 removed 628 moved 0 rerouted 18663),,,,,,,
eco-checks-1,2026-12-25,tfb_chip,own checks on eco-route-3 and eco-signoff-1 (FAIL: flat hold -0.000 at one scan input; 2 SRAM arrivals past budget with the kit Liberty),0.000,,-0.000,,,,
eco-route-4,2026-12-25,tfb_chip,ECO trial from the scan stage with a delay cell ahead of each chain's first new scan input (final: hold met; setup missed on the counts; not kept),-0.410,-0.920,0.048,0,0,29892,515555
eco-route-5,2026-12-25,tfb_chip,ECO route trials holding released wires on the database read from .odb (detailed router stopped with a corrupted heap),,,,,,,
eco-route-6,2026-12-25,tfb_chip,ECO route trials holding released wires on the design read from DEF (26738 of 26738 held wires unchanged),,,,,,,
eco-route-7,2026-12-25,tfb_chip,ECO route with held wires holding the first pass's own nets in the second (DRT-0218; DRT-0300),,,,,,,
clean-build-2,2026-12-25,both,make layout at 01233ee from an empty build folder (chip netlist and DEF equal to the clean build of cb2fa41),,,,,,,
channel-signoff-9,2026-12-25,tfb_channel,signoff run on clean-build-2 (PASS: 30 passed),,,,,,,
chip-signoff-12,2026-12-25,tfb_chip,signoff run on clean-build-2 (PASS: 31 passed),,,,,,,
chip-checks-16,2026-12-25,tfb_chip,own checks on clean-build-2 (PASS; flat setup 0.000 hold 0.029 at fast),0.000,,0.029,,,,
eco-route-8,2026-12-25,tfb_chip,make eco at 28337cd on clean-build-2 (changed nets routed with 372 released nets freed; stopped after three rounds of antenna diodes),,,,,,,
eco-route-9,2026-12-25,tfb_chip,make eco at da39191 on clean-build-2 (route of the diodes' nets alone stopped in pin_access),,,,,,,
eco-route-10,2026-12-25,tfb_chip,route stage of eco-route-9 without a fresh pin_access for touched nets (antenna round clean; routed setup 0.000 hold -0.138 at a kick capture SRAM input; stopped in the first repair round),0.000,,-0.138,,0,,
eco-route-11,2026-12-25,tfb_chip,timing of eco-route-10's routed DEF read into the released database (DEF session: no parasitics below the top; copied back: setup -1.164 at the read mux; hold 0.026 at fast),-1.164,,0.026,,,,
eco-route-12,2026-12-25,tfb_chip,make eco at da64c5c on clean-build-2 and route-stage trials (routed repair round 0: setup -0.383; resizer stopped with signal 11 in the global router's callback),-0.383,,0.019,,,,
eco-route-13,2026-12-25,tfb_chip,ECO layout with the released wires held (route stage at 72ed460 then its repair loop at 0ee6eed; 361 released nets freed; final),0.000,0.000,0.034,0,,29835,515248
eco-signoff-2,2026-12-25,tfb_chip,signoff run of the ECO on eco-route-13 (stopped after 16 checks: routing failed on 8206 Metal2 minimum-area faults from dropped router patches; frozen equiv lvs slack passed),,,,,,,
eco-signoff-3,2026-12-26,tfb_chip,signoff run of the ECO on eco-route-13 with patches copied back (FAIL: routing drc lvs record; goals open: nets_rerouted 7726; 27 passed),0.000,,0.051,,,,515250
eco-route-14,2026-12-26,tfb_chip,ECO route stage at 26ab587 with the router's patches held (stopped in the route's second pass: first pass left 963 Metal2 shorts between held wires and new nets and freed 361 held nets),,,,,,,
eco-route-15,2026-12-26,tfb_chip,ECO route stage at 8573e7d with blocked new cells moved to the nearest free place (8 held nets freed; routed setup -1.793 sized to -0.574; stopped in repair round 2),-0.574,,0.034,,,,
eco-route-16,2026-12-26,tfb_chip,ECO route stage at bde20e2 with the new cells placed among the held wires (1 held net freed; routed setup met at the first extraction; final),0.000,0.000,0.034,0,,29833,515226
eco-signoff-4,2026-12-26,tfb_chip,partial signoff runs of the ECO on eco-route-16 (routing and lvs clean; drc one M2.a and one M2.b marker at a held wire written again as one path; nets_rerouted 2460),0.000,,0.051,,2,29833,515226
eco-route-17,2026-12-26,tfb_chip,ECO route stage at 236df5b with every wire copied back from the DEF that a session read (held nets' DEF text as released; final),0.000,0.000,0.034,0,,29833,515226
eco-route-18,2026-12-26,tfb_chip,ECO layout on the clean build of clean-build-3 (make eco at 236df5b from the route stage; final),0.000,0.000,0.034,0,,29833,515226
handoff-3,2026-12-26,tfb_chip,make handoff-eco and check-handoff on the build of clean-build-3 (20 files of eco-route-18; 17 views read back),,,,,,,
eco-record-1,2026-12-26,tfb_chip,signoff --only size placement routing power slack exceptions bench constrained --record on eco-route-18 (19 figures of tfb_chip-eco1 renewed in runs/signoff.csv),0.000,,0.051,,,,515226
eco-signoff-5,2026-12-26,tfb_chip,whole signoff run of the ECO on eco-route-18 in the build of clean-build-3 (SIGNOFF PASS; 32 passed),0.000,,0.051,,0,29833,515226
clean-build-3,2026-12-26,both,make signoff from an empty build folder at 26ab587 fast-forwarded to c5de449 while 1.0 was built; stopped before the ECO's sign-off (chip netlist and DEF equal to the clean build of cb2fa41),,,,,,,
channel-signoff-10,2026-12-26,tfb_channel,signoff run on clean-build-3 (PASS: 30 passed),0.244,,0.047,,,,
chip-signoff-13,2026-12-26,tfb_chip,signoff run on clean-build-3 (PASS: 31 passed),0.000,,0.051,,,,504753
chip-checks-17,2026-12-26,tfb_chip,own checks on clean-build-3 (PASS; flat setup 0.000 hold 0.029 at fast),0.000,,0.029,,,,
eco-checks-2,2026-12-26,tfb_chip,own checks of the ECO on eco-route-18 and eco-signoff-5 (PASS; largest released clock arrival change 0.039 ns),0.000,,0.029,,,,
eco-release-1,2026-12-26,tfb_chip,signoff run --release of the ECO on eco-route-18 in the build of clean-build-3 (SIGNOFF PASS; 32 passed),0.000,,0.051,,0,29833,515226
channel-signoff-11,2026-12-26,tfb_channel,whole sign-off of the partition of 1.0 built again in the release 1.1 build folder (PASS: 30 passed),0.244,,0.047,,0,28744,384081
chip-route-23,2026-12-26,tfb_chip,first layout of the release 1.1 chip from the patched RTL (e07bee2; 8 threads); stopped in the shift repair's global route with overflow 3438 on TopMetal1 and TopMetal2 (GRT-0116),-0.082,-0.460,0.025,3438,,29855,513111
bench-6,2026-12-26,tfb_chip,receive-fault runs: each of six cases alone fails without patches/lane_recovery.patch; the twelve runs pass with it; mutants 29 of 30 (control 19 of 20); lines 98.1% branches 96.4%,,,,,,,
chip-route-24,2026-12-26,tfb_chip,release 1.1 chip layout from chip-route-23's global route with TopMetal1 and TopMetal2 whole in the later routes (455e412; 8 threads); setup missed on the excitation table's read paths,-0.104,-0.486,0.017,384,0,31779,532503
chip-signoff-14,2026-12-26,tfb_chip,whole sign-off of chip-route-24 (slack: func setup -0.049 at the excitation table's read and output setup -0.121 at dac_data2[2]; clocks: port skew 0.599 against 0.5; lvs and 20 other checks pass; drc mutants record not ended at the stop),-0.049,,,,,31779,532503
channel-signoff-12,2026-12-27,tfb_channel,whole sign-off of the partition of 1.0 built afresh from rtl/ for the second release 1.1 chip layout (7b12516; PASS: 30 passed),0.244,,0.047,,0,,384081
chip-route-25,2026-12-27,tfb_chip,release 1.1 chip layout built afresh with the table's read registers beside the SRAM and the far DAC lanes' own feeds (7b12516 and 4070ae9; 8 threads); before the DAC stage,-0.006,-0.006,0.051,399,0,31902,530084
chip-timing-1,2026-12-27,tfb_chip,signoff --only slack and clocks on chip-route-25 before its DAC stage (func setup met at 0.000; port skew 0.200 against 0.5; output setup -0.161 at 5 DAC pins),0.000,,0.065,,,31902,530084
chip-timing-2,2026-12-27,tfb_chip,signoff --only slack and clocks on chip-route-25 after its DAC stage (DAC output setup met; clocks pass; func setup -0.026 at 1 endpoint and shift hold -0.025 at fast at 1 scan input),-0.026,,-0.025,,,,
chip-repair-1,2026-12-27,tfb_chip,repair stages 5_5_eco to 5_7_eco on chip-route-25's DAC stage with the platform's standard-cell Liberty (ddcf142; 8 threads; last margins 0.15 shift hold and 0.5 func setup),0.099,0.000,0.092,,0,32584,542090
chip-timing-3,2026-12-27,tfb_chip,signoff --only slack and clocks on chip-repair-1 (slack and clocks pass but for the two pending rows then emptied; shift setup 0.267 and shift hold 0.092 at fast),0.099,,0.092,,,,
chip-signoff-15,2026-12-27,tfb_chip,whole sign-off of chip-repair-1 (FAIL only in record: the pending row of the record was still in signoff/pending when the run read it and was taken out while it ran; the other 30 checks passed; DRC and LVS clean; IR 0.62%),0.099,,0.092,,0,32584,542090
chip-record-12,2026-12-27,tfb_chip,signoff --only size placement routing power slack exceptions bench constrained --record on chip-repair-1 (FAIL only on the pending row of the record; 8 passed; runs/signoff.csv written),0.099,,0.092,,,32584,542090
chip-checks-16,2026-12-27,tfb_chip,own checks on chip-signoff-15 (FAIL: floorplan check 1 fault of 3406 and scan shift of chain 2 measured 2634 of 2635 flops: u_rx_lane3/u_adc_reset_sync/stage1 ahead of falling-edge capture flops; shift capture; reset-x and flat timing pass with func setup 0.014 at slow),0.014,,0.051,,,,
latency-4,2026-12-27,tfb_chip,make latency on chip-signoff-15 and channel-signoff-12 (PASS: 46 points; netlists equal the RTL; at most 20.558 core cycles pin to pin at the bench's phases and 21.128 at any phase with lanes up to a core cycle apart),,,,,,,
chip-repair-2,2026-12-27,tfb_chip,stages 5_8_scan (scan order) and 5_9_eco on chip-repair-1 with 5_9_skew beside it (fe45936 and 33af58e; 8 then 7 threads; 5_8_scan's route -0.093; 5_9_skew +0.124 not taken),0.385,0.000,0.131,,0,32768,545605
chip-timing-4,2026-12-27,tfb_chip,signoff --only slack and clocks on chip-repair-2 (PASS both: func setup 0.313 at slow; hold 0.131 at fast in both modes; shift setup 0.387; port skew 0.407; clock pin slew 133.6 ps),0.313,,0.131,,,32768,545605
chip-record-13,2026-12-27,tfb_chip,signoff --only size placement routing power slack exceptions bench constrained --record on chip-repair-2 (PARTIAL: 8 passed; 19 figures written to runs/signoff.csv; power 191.9 mW),0.313,,0.131,,,32768,545605
chip-signoff-16,2026-12-27,tfb_chip,whole sign-off of chip-repair-2 (PASS: 31 passed; DRC and LVS clean; IR 0.62%; control mutants 18 of 20 with mutant 97 surviving),0.313,,0.131,,0,32768,545605
chip-checks-17,2026-12-27,tfb_chip,own checks on chip-signoff-16 (FAIL: core_clk flat skew 0.754 at slow against 0.7 with lockup_0_in latest; floorplan 3406 checks and scan shift of 4 chains of 2635 and flat timing and lane table pass),0.259,,0.051,,,,
latency-5,2026-12-27,tfb_chip,make latency on chip-signoff-16 and channel-signoff-12 (PASS: 46 points; netlists equal the RTL; at most 20.562 core cycles pin to pin at the bench's phases and 21.132 at any phase),,,,,,,
bench-7,2026-12-27,tfb_chip,excitation table traffic in the identification run: with exc_load tied high (mutant 97) all twelve runs pass; a host table read in the oscillator's slot phase fails the identification run alone (check-table-reads-fails passes); signoff --only lock design bench mutants coverage (PARTIAL: 4 passed; lock N/A) mutants 29 of 30 (control 19 of 20 with 97 set aside by rule and not caught); lines 98.1% branches 96.4%,,,,,,,
chip-repair-3,2026-12-27,tfb_chip,stage 5_10_clock on chip-repair-2: lockup_0_in's longest delay cell shortened and the feeds of partitions 2 and 3 ended on sg13g2_dlygate4sd1_1 (d9cd56d; 8 threads; its route laid the trunk's span to the north pads on Metal4 and Metal5; not kept),0.000,0.000,0.127,,0,32852,546942
chip-signoff-17,2026-12-27,tfb_chip,whole sign-off of chip-repair-3 (stopped after 19 groups had passed; DRC LVS and mutants not run),,,,,,32852,546942
chip-record-14,2026-12-27,tfb_chip,signoff --only size placement routing power slack exceptions bench constrained --record on chip-repair-3 (PARTIAL: 8 passed; its runs/signoff.csv was not kept),0.000,,0.033,,,32852,546942
chip-checks-18,2026-12-27,tfb_chip,own checks on chip-signoff-17 (FAIL: core_clk flat skew 0.858 at slow with every sink below the trunk 0.8 ns later; floorplan and scan shift and reset-x and flat timing and lane table pass),0.000,,0.033,,,,
chip-repair-4,2026-12-27,tfb_chip,stage 5_10_clock on chip-repair-2 with the clock nets keeping 5_9_eco's guides (022f1c9; 8 threads; 1597 of 1599 clock nets kept them),0.000,0.000,0.152,,0,32857,546969
chip-record-15,2026-12-27,tfb_chip,signoff --only size placement routing power slack exceptions bench constrained --record on chip-repair-4 (PARTIAL: 8 passed; runs/signoff.csv written; power 192.0 mW),0.000,,0.152,,,32857,546969
chip-signoff-18,2026-12-27,tfb_chip,whole sign-off of chip-repair-4 (PASS: 31 passed; DRC and LVS clean; IR 0.62%; setup 0.000 at the lockup_3_out latch borrowing 0.18 ns; control mutants 19 of 20 with 97 set aside),0.000,,0.152,,0,32857,546969
chip-checks-19,2026-12-27,tfb_chip,own checks on chip-signoff-18 (PASS: core_clk flat skew 0.485 at slow and 0.374 at fast; floorplan 3406 checks; scan shift of 4 chains of 2635; reset-x; flat timing; lane table),0.000,,0.051,,,,
latency-6,2026-12-27,tfb_chip,make latency on chip-signoff-18 and channel-signoff-12 (PASS: 46 points; netlists equal the RTL; at most 20.563 core cycles pin to pin at the bench's phases and 21.133 at any phase),,,,,,,
handoff-4,2026-12-27,tfb_chip,make handoff HANDOFF_RUN=chip-repair-4 at 584e78f and make check-handoff (PASS: 20 files; 17 views read back; pin margins least setup 0.274 and hold 0.498 at dac_data*; flat func setup 0.000 and hold 0.052),,,,,,,
chip-release-2,2026-12-27,tfb_chip,signoff run --release on the build of chip-repair-4 at 974aee6 (PASS: 31 passed; lock compared),0.000,,0.152,,0,32857,546969
channel-release-2,2026-12-27,tfb_channel,signoff run --release on the build of channel-signoff-12 at 974aee6 (PASS: 30 passed; lock compared),0.244,,0.047,,0,28744,384081
clean-build-4,2026-12-27,both,make signoff FLOW_THREADS=10 JOBS=5 at 6f8e5a0 from an empty build folder (stopped at 22:57 after the partition's sign-off failed),,,,,,,
channel-signoff-13,2026-12-27,tfb_channel,whole sign-off of the partition in clean-build-4 (FAIL: hold -0.002 at fast at u_estimator/u_macro/A_DIN[54] and slew 0.621 against 0.595 at A_DIN[20]; flow's final hold -0.029),,,-0.002,,,28610,382234
clean-build-5,2026-12-28,both,make signoff FLOW_THREADS=10 JOBS=5 at 9439313 from an empty build folder (the chip's flow stopped in 5_3_retrim_route: GRT-0116 with 2239 gcells over on TopMetal1 and TopMetal2),,,,2239,,,
channel-signoff-14,2026-12-28,tfb_channel,whole sign-off of the partition in clean-build-5 (PASS: 30 passed),0.269,,0.095,,0,28765,384727
channel-release-3,2026-12-28,tfb_channel,signoff run --release on the partition of clean-build-5 (PASS: 30 passed; lock compared),0.269,,0.095,,0,28765,384727
chip-trial-1,2026-12-28,tfb_chip,stages 5_3_retrim_route to final of 0275b9b by hand on clean-build-5's 5_3_retrim database (14 threads; stopped: 589 detailed-route violations along the west pad ring and DRT-0352 in the antenna round),,,,2239,589,,
chip-trial-2,2026-12-28,tfb_chip,stage 5_3_retrim_route by hand on clean-build-5's 5_3_retrim database with the clock nets from Metal3 up and the overflow allowed (14 threads; global overflow 4; 655 detailed-route violations after 31 of 64 iterations when it was stopped; not committed),,,,4,655,,
clean-build-6,2026-12-28,both,make signoff FLOW_THREADS=10 JOBS=5 from an empty build folder at b5627bf with ea4c993 and 799699b pulled in before the stages that they change (stopped at 18:22 inside the second trim route's repair on global-route estimates; that route's fresh global route had 5 gcells over),,,,5,,,
channel-signoff-15,2026-12-28,tfb_channel,whole sign-off of the partition in clean-build-6 (PASS: 30 passed),0.269,,0.095,,0,28765,384727
channel-release-4,2026-12-28,tfb_channel,signoff run --release on the partition of clean-build-6 (PASS: 30 passed; lock compared),0.269,,0.095,,0,28765,384727
chip-trial-3,2026-12-28,tfb_chip,5_3_trim_route by hand on clean-build-6's 5_3_trim with every unchanged net's guides kept and clock nets from Metal3 up and 658 new nets' guides widened and the repair on fresh estimates (8 threads; no violations; func setup -0.582 on a cordic request path),-0.582,,-0.017,0,0,,
chip-trial-4,2026-12-28,tfb_chip,5_3_trim_route by hand at bf8f27a on clean-build-6's 5_3_trim (10 threads; 29490 nets kept their guides and 424 took new ones; no violations; func setup 0.000 and hold -0.029 on the new route),0.000,,-0.029,0,0,,
chip-trial-5,2026-12-28,tfb_chip,5_3_retrim_func to 5_4_eco by hand at bf8f27a on chip-trial-4 (10 threads; every route without violations; 5_3_retrim_route no overflow; after 5_3_eco hold -0.285 at a host_clk lockup latch; after 5_4_eco func setup 0.000 and hold 0.140 with 50 slew and 39 capacitance misses in the flow's view; final stage and sign-off not run),0.000,,0.140,0,0,,
clean-build-7,2026-12-28,both,make signoff FLOW_THREADS=10 JOBS=5 from an empty build folder at 358c769 (ended at about 23:20 in the chip's first detailed route by a process-name match meant for another run; no sign-off figure),,,,,,,
clean-build-8,2026-12-28,both,make signoff FLOW_THREADS=10 JOBS=5 from an empty build folder at 00babbe (every stage by make; every detailed route without violations; partition PASS; chip FAIL on clocks electrical and record),0.000,,0.140,,0,31896,532550
channel-signoff-16,2026-12-28,tfb_channel,whole sign-off of the partition in clean-build-8 (PASS: 30 passed),0.269,,0.095,,0,28765,384727
channel-release-5,2026-12-29,tfb_channel,signoff run --release on the partition of clean-build-8 (PASS: 30 passed; lock compared),0.269,,0.095,,0,28765,384727
chip-signoff-19,2026-12-29,tfb_chip,whole sign-off of the chip in clean-build-8 (FAIL: 28 passed; clocks: lockup_1_617 clock pin slew 2369.7 ps at typical; electrical: 7 slew and 1 capacitance misses on a delay-cell chain; record: figures of 022f1c9),0.000,,0.140,,0,31896,532550
chip-release-3,2026-12-29,tfb_chip,signoff run --release on the chip of clean-build-8 (FAIL as chip-signoff-19),0.000,,0.140,,0,31896,532550
chip-checks-20,2026-12-29,tfb_chip,the project's own checks on chip-signoff-19 and channel-signoff-16 (PASS: every check; core_clk skew 0.506 ns at slow and 0.435 ns at fast; flat hold 0.100 ns at fast),0.000,,0.100,,,,
latency-7,2026-12-29,tfb_chip,make latency on the exports of chip-signoff-19 and channel-signoff-16 (PASS: at most 21.043 core cycles pin to pin at any ADC phase; netlists equal the RTL),,,,,,,
clean-build-9,2026-12-29,both,make signoff FLOW_THREADS=10 JOBS=5 from an empty build folder at 8abd349 (partition PASS; chip stopped by hand at 08:20 in 5_4_eco after 78 minutes in the global router's incremental update; no chip GDS or sign-off),,,,,,,
channel-signoff-17,2026-12-29,tfb_channel,whole sign-off of the partition in clean-build-9 (PASS: 29 passed; lock not compared as no lock stood beside the clone; figures equal to channel-signoff-16),0.269,,0.095,,0,28765,384727
channel-release-6,2026-12-29,tfb_channel,signoff run --release on the partition of clean-build-9 (PASS: 30 passed; lock compared),0.269,,0.095,,0,28765,384727
chip-trial-7,2026-12-29,tfb_chip,5_4_eco again on a copy of clean-build-9 with a full global route after the repair in place of the incremental update (global route 9 min; detailed route 0 violations; the antenna round's route stopped with DRT-0352 on the congested global routes; not committed),,,0.103,,0,,
chip-trial-8,2026-12-29,tfb_chip,5_4_eco again on a copy of clean-build-9 with chip-trial-7's full global route and the written guides read again for the antenna round (committed as 2ee9ce1; detailed route 0 violations; 14 antenna nets repaired and 0 left; final stage reached; flow's own figures; not from an empty folder; sign-off not finished when recorded),0.000,,0.116,,0,31823,532554
chip-trial-8-electrical,2026-12-29,tfb_chip,signoff run --only electrical and clocks on the final database of chip-trial-8 (electrical open: 14 of 19; hold9668/X 505.2 fF against 300 in shift and hold9928/A 3.279 ns against 2.507 at slow; the chain of clean-build-8 stands; clocks: every item of its own passes with clock pin slew 137.19 ps at typical against 150 and the pending row of lockup_1_617 has nothing under it),,,,,,,
