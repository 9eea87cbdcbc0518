include = ["signoff/tfb_chip.limits.toml", "eco/frozen_removed.toml"]
name = "tfb_chip-eco1"
design = "eco/design.json"

# the resynthesized netlist of the patched RTL, and the ECO's layout
[files]
synth = "build/tfb_chip_eco/synth.v"
odb = "build/tfb_chip_eco/final.odb"
gds = "build/tfb_chip_eco/final.gds"

# the released layout stands; the cells that the ECO removes are listed in
# eco/frozen_removed.toml
[frozen]
start = "build/tfb_chip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the gates that fed only the old response and status registers are removed by the cone stage; the check takes no note of the antenna diodes removed with them or of the filler cells, which the ECO removes and places again"

# the patch's synthesized cones hold 1,167 gates and 64 registers; the clock
# leaves and delay cells, the reset, scan enable and tap buffers, the repair's
# buffers and antenna diodes are allowed 15% on top
[[goal]]
figure = "cells_added"
max = 1420

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the figure counts as rerouted: the cones' 1,231 output nets,
# their 406 inputs, and the 628 nets of the old cones' gates that the cone
# stage removes (its report lists them), with the same allowance of 15%:
# 2,265 nets, 2,605 with the allowance. The goal was first set at 1,900
# from the first two alone; the sign-off's figure counts the removed nets
# too (2,460 in run eco-signoff-4: 1,347 new, 484 with changed pins, 628
# removed and 1 released net routed again, read from the check's exported
# DEF files), so it was set again from the cone stage's counts
[[goal]]
figure = "nets_rerouted"
max = 2600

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
hold = { scan_en = 0, test_mode = 0, "u_ch0/scan_in" = 0, "u_ch1/scan_in" = 0, "u_ch2/scan_in" = 0, "u_ch3/scan_in" = 0 }
stage = "layout"
reason = "the four chains are stitched by location after global placement; the partitions' scan inputs, tied to the scan_in pins in the RTL, are reached through the top's segments, so they are held low with the enable"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches join each clock branch of a chain to the next"

[[timing.macro_pin]]
name = ["u_pad_dac_clk*/pad", "u_pad_dac_data*/pad", "u_pad_host_tx*/pad", "u_pad_scan_out*/pad"]
reason = "the 10 pF board load is above the output pad's own capacitance limit; the pad's tables reach it"

# the bench loads its memories with host_clk at 100 MHz; the power run keeps
# it at its signed-off 25 MHz, and counts the window between two figures
[power]
workload = "test=workload +host_fixed"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# clock crossings
# every pointer, toggle and break crosses through a two-flop synchronizer;
# synthesis merges each Gray count's top bit with the binary count's, so the
# binary registers appear as sources too
[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.break_request", "u_host_link.link_break", "u_host_link.overflow_toggle",
        "u_host_link.u_request_fifo.read_count[2]", "u_host_link.u_request_fifo.read_gray",
        "u_host_link.u_request_fifo.write_count[2]", "u_host_link.u_request_fifo.write_gray",
        "u_host_link.u_response_fifo.read_count[2]", "u_host_link.u_response_fifo.read_gray",
        "u_host_link.u_response_fifo.write_count[2]", "u_host_link.u_response_fifo.write_gray",
        "u_rx_lane*.write_pointer_gray", "u_rx_lane*.write_pointer"]
reason = "Gray pointers of the receive buffers and host FIFOs, the overflow toggle and the break, each into a tfb_sync chain"

[[crossing]]
scheme = "reset"
from = ["u_regmap.lane_reset"]
reason = "a lane reset bit is released into the lane's ADC domain through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane*.buffer"]
reason = "a buffer word is written before its write pointer moves, and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_request_fifo.storage", "u_host_link.u_response_fifo.storage"]
reason = "a FIFO entry is written before its write pointer moves, and is read only once the synchronized pointer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed, and rst_n, held inactive while the chains shift, drives the resets directly"
