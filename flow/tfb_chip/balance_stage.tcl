source [file dirname [info script]]/../common.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5

# core_clk balance on global routes, then the test clock feeds and the dac
# data pins on the balanced tree
source $project/flow/tfb_chip/balance.tcl
set trunk_net_2 [$block findNet clock_trunk_2_net]
set balance_parasitics global_routing
set balance_root $trunk_net_2
set target [balance_tree]

# host_clk balance on the same measure: its tree spans the central band and
# the west channel, and its branches of unequal length left 1.1 ns between
# its leaves after routing (run chip-partial-4); its own buffers are the
# only feeds, and the core tree's target is kept for the test clock feeds
set balance_root [[pin_of [find_inst u_host_clk_mux/u_mux] X] getNet]
balance_tree
set balance_root $trunk_net_2
feed_muxes $target
pad_dac_data
detailed_placement
check_placement -verbose
save_stage 4_2_balance
