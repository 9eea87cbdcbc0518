source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_stage $::env(DATABASE)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set route_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
estimate_parasitics -placement
source $project/flow/report.tcl
