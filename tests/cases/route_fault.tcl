# builds the routes' bad-input test design (tests/cases/route_fault.v),
# placed and globally routed, as stage "placed" of the level LEVEL, with the
# global route's guides in route.guide, where flow/route.tcl reads them
source [file dirname [info script]]/../../flow/common.tcl
foreach lef $lefs {
  read_lef $lef
}
read_verilog [file dirname [info script]]/route_fault.v
link_design route_fault
initialize_floorplan -site CoreSite -die_area {0 0 48 15.12} -core_area {4.8 3.78 43.2 11.34}
source $platform/make_tracks.tcl
set tech [ord::get_db_tech]
set block [ord::get_db_block]
$block setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer Metal4] getRoutingLevel]
place_pins -hor_layers Metal3 -ver_layers Metal2
set dbu [$block getDbUnitsPerMicron]
foreach side {west east} x {9.6 33.6} {
  set inst [$block findInst $side]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(3.78 * $dbu)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4
global_route -allow_congestion
write_guides $build/route.guide
save_stage placed
