include = "signoff/tfb_channel.limits.toml"
design = "designs/tfb_channel.json"

[files]
synth = "build/tfb_channel/synth.v"
odb = "build/tfb_channel/final.odb"
gds = "build/tfb_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfb_channel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tfb_channel.sdc"]
vars = { MODE = "shift" }

# partition budgets: both sides of the boundary are registered, so each side
# gets about 60% of the period and the top keeps the rest for the channel
# between the pins; the reset's release leaves more to the top's tree
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 25

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the partition is tested in place, so the bench also elaborates the top's
# table SRAM and pads
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
ports = ["scan_in", "scan_out"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chain is stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["sample_data[14]", "sample_data[15]"]
reason = "the receive lane checks the turn marker and parity; the partition takes the whole word and uses the 14-bit position"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset synchronizer; the port stands for the plan's scan interface and its abstract"
