include = "signoff/tfb_chip.limits.toml"
design = "design.json"

[files]
synth = "build/tfb_chip/synth.v"
odb = "build/tfb_chip/final.odb"
gds = "build/tfb_chip/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfb_chip.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tfb_chip.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tfb_channel"
lef = "build/tfb_channel/views/tfb_channel.lef"
gds = "build/tfb_channel/final.gds"
lib = { slow = "build/tfb_channel/views/tfb_channel_slow.lib", typical = "build/tfb_channel/views/tfb_channel_typ.lib", fast = "build/tfb_channel/views/tfb_channel_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the four chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches join each clock branch of a chain to the next"

[[timing.macro_pin]]
name = ["u_pad_dac_clk*/pad", "u_pad_dac_data*/pad", "u_pad_host_tx*/pad", "u_pad_scan_out*/pad"]
reason = "the 10 pF board load is above the output pad's own capacitance limit; the pad's tables reach it"
