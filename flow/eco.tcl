source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
# repair on the routed database, on the flow's own extraction
# global-route parasitics left slew, capacitance and hold misses that only
# the routed wires show (run chip-partial-4): the routed design is extracted
# and repaired in one mode (MODE), standing cells keep their places, and the
# design is routed again
load_stage $::env(FROM_STAGE)
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set reports $build/reports
set name $::env(TO_STAGE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$name.spef
read_spef $build/$name.spef

proc violations {kind} {
  if {[catch {sta::max_${kind}_violation_count} count]} {
    return "unknown ($count)"
  }
  return $count
}
proc report_eco {label} {
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  puts [format "eco: %s, mode %s: setup %.3f ns, hold %.3f ns, slew misses %s, capacitance misses %s" \
    $label $::MODE [worst_slack -max -corner slow] $hold [violations slew] [violations capacitance]]
}
report_eco "routed"

remove_fillers
# where each cell stands, and which cell it is, before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# cells that stand keep their place; only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked [$inst getName]
  }
}

# slew, capacitance and setup in both modes: the scan inputs are held by
# case analysis in func, so their nets from the pads to the chain heads are
# repaired in shift alone, and the scan_out pins are timed in shift alone
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_eco "repaired"

set locked [lmap cell $locked {$block findInst $cell}]
set locked [lsearch -all -inline -not -exact $locked NULL]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells that the repair added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name_of [$inst getName]
  if {![dict exists $cells_before $name_of] ||
      [dict get $cells_before $name_of] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt

# every signal net is routed again on the new global routes: the router
# refuses to read some of its own wires back from a saved database at pins
# off the track grid (DRT-1010, a known fault in reading a wire that turns
# where a second path starts), on nets that the repair did not touch
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $bottom-$top -clock Metal3-$top
detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# antennas left after routing get diodes and another routing pass, as after
# the first detailed route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}
check_antennas -report_file $reports/${name}_antennas.txt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_eco "routed again"
save_stage $name
