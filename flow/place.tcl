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

# each lane's late flag is set from the lane's state, at the lane column,
# and from the schedule's count, in the band, and its only load is a sticky
# bit of the register map. Placed for wire length alone, lane 0's flag stood
# in the band, so the path from the count went out to the lane column and
# back, through 26 cells and 3.4 mm of wire, and missed setup by 0.840 ns
# (run chip-signoff-7). The flag goes beside the gate that computes it, so
# that each of the two ways crosses the core once, in a cycle of its own
if {$level eq "tfb_chip"} {
  foreach lane {0 1 2 3} {
    set flag [$block findInst "u_rx_lane$lane/lane_late\$_DFF_PN0_"]
    if {$flag eq "NULL"} {
      error "no late flag register in lane $lane"
    }
    set driver [[[$flag findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "lane $lane's late flag has no driver"
    }
    lassign [[$driver getInst] getLocation] x y
    lassign [$flag getLocation] fx fy
    $flag setLocation $x $y
    puts [format "place: u_rx_lane%d/lane_late moved %.0f um to its driver [[$driver getInst] getName]" $lane \
      [expr {(abs($x - $fx) + abs($y - $fy)) / 1000.0}]]
  }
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
