source [file dirname [info script]]/../common.tcl
set ::clock_tree_built 1
set ::env(MODE) shift
load_stage 5_1_grt
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# slew in shift, and hold in shift once more
# the global-route stage balances the tree and moves the test clock feeds,
# so the paths that the test muxes join are repaired again in shift; the
# fill makes room for the new cells, and the design is routed globally again
# for the router's guides
remove_fillers
estimate_parasitics -placement
# slew and capacitance on the nets that func holds still: the scan inputs,
# which switch in shift, and the test controls, which case analysis holds in
# both modes and which the repair passes over while they are held. Unrepaired,
# they left 4.18 ns of slew on a scan input's net, 946 fF on its pad pin and
# 2.85 ns at the host clock mux's select (run chip-partial-7)
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -cap_margin 50 -max_wire_length 1000 -slew_margin 50
set_case_analysis 1 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.10
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# TopMetal1 and TopMetal2 hold about two tracks a routing cell, which the
# router rounds down after any adjustment: 0.15 took 26% and 44% of them, and
# after the repairs the route ended with 3,438 cells of overflow there, where
# it ended with none without it (run chip-route-23)
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment TopMetal1 0
set_global_routing_layer_adjustment TopMetal2 0
global_route -guide_file $build/route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt -verbose
save_stage 5_1_shift
