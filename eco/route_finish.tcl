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

# The extraction of the clock stage and of each repair round dropped the
# patches that the detailed router adds to meet minimum area and notch
# spacing (8,206 Metal2 minimum-area and 3 Metal2 spacing faults in the
# sign-off of run eco-route-13). Each net takes its wires again, patches and
# all, from the last of the routes that laid them: the released layout's DEF
# for the held nets, then the DEF of the first route and of each repair
# round's route. A wire comes from a DEF whose path shapes equal the
# database's and that holds more of it
set file [open $eco/6_route_last.txt]
set last [string trim [read $file]]
close $file
set sources [list [file rootname $released].def]
for {set round 0} {$round <= $last} {incr round} {
  lappend sources $eco/6_route_$round.def
}
foreach source $sources {
  set copy_db [open_copy $source]
  set copy [[$copy_db getChip] getBlock]
  set patched 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set source_net [$copy findNet [$net getName]]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      continue
    }
    set source_wire [$source_net getWire]
    if {[odb::dbWire_length $source_wire] > [odb::dbWire_length $wire] &&
        [wire_print $source_wire] eq [wire_print $wire]} {
      odb::dbWire_destroy $wire
      set wire [odb::dbWire_create $net]
      $wire append $source_wire
      if {[odb::dbWire_length $wire] != [odb::dbWire_length $source_wire]} {
        error "the wires of [$net getName] changed in the copy from $source"
      }
      incr patched
    }
  }
  odb::dbDatabase_destroy $copy_db
  puts "route: $patched nets took their wires with the router's patches from [file tail $source]"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "route: [rename_new] new cells and nets take the eco_ prefix"
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the design has unrouted nets"
}
write_db $eco/6_route.odb
