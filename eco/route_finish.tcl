# the end of the route stage, in the released database: the wires of every
# net still held must stand as released, but for those that a route freed;
# then fill, power pins and the eco_ prefix
source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
source $project/eco/held.tcl
set ::clock_tree_built 1
load_eco_stage 6_route_repaired
set block [ord::get_db_block]
read_released
set released_wires [dict create]
set file [open $eco/held_wires.txt]
while {[gets $file line] >= 0} {
  dict set released_wires [lindex $line 0] [lindex $line 1]
}
close $file
set freed_held [dict create]
if {[file exists $eco/freed_held.txt]} {
  set file [open $eco/freed_held.txt]
  while {[gets $file line] >= 0} {
    dict set freed_held $line 1
  }
  close $file
}

set kept 0
set altered {}
foreach net [held_nets] {
  set name [$net getName]
  if {![dict exists $released_wires $name] || [dict exists $freed_held $name]} {
    continue
  }
  if {[$net getWire] ne "NULL" && [wire_print [$net getWire]] eq [dict get $released_wires $name]} {
    incr kept
  } else {
    lappend altered $name
  }
}
puts "route: $kept released nets kept their wires, [dict size $freed_held] released nets routed again where they stood in the way"
if {[llength $altered]} {
  error "[llength $altered] held nets lost or changed their released wires: [lrange $altered 0 9]"
}

# The router's patches stand on every held wire from the route's start
# (copied from the released layout's DEF at the export), are obstructions in
# each route (hold_wires) and come back from the route's DEF after each
# repair round's extraction: the comparison above counts them as part of
# each held wire (wire_print)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "route: [rename_new] new cells and nets take the eco_ prefix"
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the design has unrouted nets"
}
write_db $eco/6_route.odb
