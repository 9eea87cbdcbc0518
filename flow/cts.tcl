source [file dirname [info script]]/common.tcl
load_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set route_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# clock tree
# the liberty fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks; clock wires are estimated on Metal4 and Metal5, where the
# router takes them
set_wire_rc -clock -layer Metal4
set_wire_rc -signal -layer Metal3
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {$level eq "tfb_chip"} {
  source $project/flow/tfb_chip/clock.tcl
} else {
  clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
}
detailed_placement

# constraints again with the tree, so that port budgets count from the mean
# arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# timing repair at both corners
# the sram data and mask pins need about a nanosecond of hold at slow, so hold
# is repaired with a margin that survives extraction
# the margins cover the wire that extraction finds beyond the estimate, most
# of all on the srams' outputs, whose limit is 64 fF. At the top, a weak gate
# on a long net read 0.6 ns slower at sign-off than in the flow (run
# chip-signoff-1), so slew is held to half the limit and setup kept 0.3 ns clear
set slew_margin 20
set setup_margin 0.05
if {$level eq "tfb_chip"} {
  set slew_margin 50
  set setup_margin 0.3
}
repair_design -cap_margin 40 -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone,split" -skip_last_gasp
repair_timing -hold -hold_margin 0.10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,clone,split"
detailed_placement
global_connect
estimate_parasitics -placement

check_placement -verbose
save_stage 4_1_cts
