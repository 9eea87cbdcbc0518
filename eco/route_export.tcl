source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
source $project/eco/held.tcl
source $project/eco/access.tcl
set ::clock_tree_built 1
load_eco_stage 5_repair
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $eco/reports
read_released

# the nets that the ECO made or whose pins it changed lose their wires: the
# global router took a changed net's released wire for part of its route and
# left a new pin unreached (RSZ-0074, run eco-route-11)
set held [dict create]
foreach net [held_nets] {
  dict set held [$net getName] 1
}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $held [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "route: [dict size $held] released nets keep their wires, $changed nets new or changed"
# The clock stage's extraction dropped the detailed router's patches from
# every wire (wire_patches in eco/held.tcl): each held net takes its wires
# again, patches included, from the released layout's DEF, before any route
set copy [open_copy $released_def]
puts "route: [copy_wires $copy [held_nets]] held nets took their released wires again, patches included"
odb::dbDatabase_destroy $copy
# the held wires as they stand, for restore_held_wires (copied from a
# second database read from the .odb, a released wire came back empty; from
# DEF, every one came back whole, run eco-route-12)
write_def $eco/5_repair_held.def

# new cells with a pin under held wires move to free sites, and the new
# cells of logic to free sites nearer the other pins of their nets, in
# passes (eco/access.tcl)
proc clear_new_cells {label passes} {
  set new_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::released_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [clear_pin_access $new_cells [held_nets] 16 100000 1] blocked moved stuck improved
    puts "route: $label, pass $pass: $blocked new cells had a signal pin under held wires, $moved moved to free sites, $stuck found none; $improved moved nearer their nets' other pins"
  }
}
clear_new_cells "placement among the held wires before the repair" 5

# The ECO's cones, sized at the placement's estimates, looked met; routed,
# their first gates drove up to 90 fF over 375 um and the read mux missed
# setup by 1.164 ns (run eco-route-11). As in run eco-route-3, they are
# repaired once more on the global route's estimate of their wires, held
# nets untouched and released cells put back, before any detailed route
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route_export_congestion.rpt -verbose
foreach net [held_nets] {
  $net setDoNotTouch 1
}
estimate_parasitics -global_routing
proc report_route {label} {
  puts [format "route: %s: setup %.3f ns at slow, hold %.3f ns at fast" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
report_route "global route"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000
# the routed cones missed setup by 0.65 ns more than this estimate showed
# (+0.267 ns here, -0.383 ns routed, run eco-route-12), and sizing alone on
# the routed wires stopped at -0.067 ns: the cones are sized and buffered
# here to a margin of 0.8 ns, with no pin swap, cloning or buffer removal,
# which would change released cells' pins
repair_timing -setup -setup_margin 0.8 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
puts "route: [restore_released] released cells put back to their own size and place"
set copy [open_copy $eco/5_repair_held.def]
puts "route: [restore_held_wires $copy] held nets took their released wires again"
odb::dbDatabase_destroy $copy
report_route "repaired on the global route"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set movable [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
legalize_only $movable
clear_new_cells "placement among the held wires after the repair" 2
check_placement -verbose

# the route stage reads the design as DEF (hold_wires): the wires of every
# held net are written out as they stand, to be compared after the route
set file [open $eco/held_wires.txt w]
foreach net [held_nets] {
  if {[$net getWire] ne "NULL"} {
    puts $file [list [$net getName] [wire_print [$net getWire]]]
  }
}
close $file
foreach net [$block getNets] {
  $net clearGuides
}
file delete $eco/freed_held.txt
write_def $eco/6_route_0_in.def
write_db $eco/6_route_0_base.odb
set file [open $eco/route_layers.txt w]
puts $file [list $bottom $top]
close $file
