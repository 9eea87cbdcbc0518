source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set from_stage 5_1_grt
if {[info exists ::env(FROM_STAGE)]} {
  set from_stage $::env(FROM_STAGE)
}
load_stage $from_stage
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
read_guides $build/route.guide
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top

# detailed routing
set reports $build/reports
set keep_outs [keep_off_wide_lines]
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1

# antennas left after routing get diodes and another routing pass
# the fillers make room for the diodes and are placed again afterwards
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt
release_wide_lines $keep_outs
stop_on_route_violations 5_2_route $reports/route_drc.rpt
global_connect

save_stage 5_2_route
