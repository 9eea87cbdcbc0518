source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
source $project/eco/held.tcl
load_eco_stage 5_repair
set block [ord::get_db_block]
read_released

# the route stage reads the design as DEF (hold_wires): the nets that the ECO
# made or whose pins it changed lose their wires here, and the wires of every
# held net are written out as they stand, to be compared after the route
set held [dict create]
set file [open $eco/held_wires.txt w]
foreach net [held_nets] {
  dict set held [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    puts $file [list [$net getName] [wire_print [$net getWire]]]
  }
}
close $file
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
write_def $eco/5_repair.def
set tech [ord::get_db_tech]
set file [open $eco/route_layers.txt w]
puts $file [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
close $file
