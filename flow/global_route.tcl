source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set from_stage 4_cts
if {[info exists ::env(FROM_STAGE)]} {
  set from_stage $::env(FROM_STAGE)
}
load_stage $from_stage
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# routing resources
# Metal2 carries most pin access and Metal3 the short horizontal hops, so both
# are held back more than the upper layers to keep detailed routing short
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set hook $project/flow/$level/global_route.tcl
if {[file exists $hook]} {
  source $hook
}

pin_access
global_route -guide_file $build/route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
# the margins cover what extraction finds beyond the estimate. In the
# partition, which has no repair after routing, an sram data input's slew
# came out over 30% above its estimate and another's hold 0.115 ns below. At
# the top, slew and setup keep the clearance of the tree's stage, and hold
# cells are never taken out again, since some of them serve shift alone
set slew_margin 40
set setup_margin 0.05
set setup_moves "unbuffer,sizeup,swap,buffer"
set design_limits {-cap_margin 40}
set hold_margin 0.15
if {$level eq "tfb_chip"} {
  set slew_margin 50
  set setup_margin 0.3
  set setup_moves "sizeup,swap,buffer"
  # at the top, nets of 1.5 to 2 mm from the oscillator to two partitions
  # each, on a buf_8, reached 3.29 ns of slew against 2.51 ns after routing,
  # which the estimate did not show (run chip-partial-9), and one net's
  # extracted capacitance came out at 2.2 times its estimate (run
  # chip-route-9): wires are split at 1 mm, and the capacitance margin is
  # wider
  set design_limits {-cap_margin 50 -max_wire_length 1000}
  set hold_margin 0.08
}
repair_design {*}$design_limits -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
repair_design {*}$design_limits -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# filler before detailed routing; decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
write_guides $build/route.guide
save_stage 5_1_grt
set stage grt
set skip_congestion 1
source $project/flow/report.tcl
