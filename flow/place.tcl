source [file dirname [info script]]/common.tcl
load_stage 2_5_pdn
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set route_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$level eq "tfb_channel"} {
  set place_density 0.62
} else {
  set place_density 0.60
}
set_routing_layers -signal $route_layers
set_global_routing_layer_adjustment $route_layers 0.3

# global placement
# at the top, timing-driven weights on the nets to the four partitions' west
# pins stretched the CORDIC's rotation datapath and the register map along
# the west lane column and crowded it; placed for wire length alone they stay
# in the band, and repair buffers the long nets afterwards
if {$level eq "tfb_channel"} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -routability_driven -density $place_density
}

# the top's moves and buffers ahead of repair
if {$level eq "tfb_chip"} {
  source $project/flow/tfb_chip/place_moves.tcl
}

# scan chains by location, now that the flops have one
source $project/flow/scan_stitch.tcl

# repair and legalize
# case analysis holds the scan enable and the test inputs in func, which hides
# their nets from repair; they switch in shift, so their nets are repaired
# with it lifted, and the constraints are then read again
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]

# a buffer at each partition port, so that the top's wire ends on a cell of
# known drive and load; the top's own ports end on pads. The scan inputs are
# buffered too, which is why this follows the lifted case analysis
if {$level eq "tfb_channel"} {
  buffer_ports -inputs -outputs
}
estimate_parasitics -placement
repair_design
read_constraints
forwarded_latency
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split" -skip_last_gasp
detailed_placement

# legalizing moves cells by a few microns, so timing is repaired once more on
# the legal placement, this time to the end
estimate_parasitics -placement
forwarded_latency
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement
global_connect
estimate_parasitics -placement
forwarded_latency

# no cell may be left off a row or without supply
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

source $project/flow/checks.tcl
save_stage 3_place
source $project/flow/report.tcl
