source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
set ::clock_tree_built 1
load_eco_stage 5_repair
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $eco/reports
read_released

# nets that the ECO made or whose pins it changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_pins $net])} {
    incr changed
  }
}
puts "route: $changed nets new or changed"

# every signal and clock net is routed again, as in the release's last stage.
# A route of the changed nets alone, with every other wire standing, stopped
# in each round: the detailed router cannot read back the released wires at
# the off-grid pins of the top's SRAMs, pads and partitions (DRT-1010, a path
# whose turn ends in a point with an extension comes back diagonal), and each
# round that took such nets out as well found others, 108 nets over four runs
# without an end in sight (run eco-route-1)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route_congestion.rpt -verbose

# repair of the ECO's own nets on the global routes. On the placement's
# estimate the new cones looked met, and once routed their first gates, left at the synthesized size, drove up to 50 fF
# with 1 ns of slew: setup -0.386 ns from the request register into the
# counts (run eco-route-2). No released net is buffered, and a released
# cell that the repair resizes is put back
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
proc report_route {label} {
  puts [format "route: %s: setup %.3f ns at slow, hold %.3f ns at fast" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
report_route "global route"
# setup is repaired by sizing only, since a buffer or a pin swap would touch
# a released net (ODB-0372), and with a margin that reaches the cones
repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000
repair_timing -setup -setup_margin 0.3 -sequence "sizeup" -skip_last_gasp
# hold is repaired to a small margin only, since a released endpoint within a
# larger one would ask for a buffer on a released net
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
set restored 0
foreach inst [$block getInsts] {
  set cell [$inst getName]
  if {[dict exists $released_cells $cell] &&
      [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $released_cells $cell]} {
    lassign [dict get $released_cells $cell] master x y
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    incr restored
  }
}
puts "route: $restored released cells put back to their own size and place"
report_route "repaired"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $eco/6_route.guide
read_guides $eco/6_route.guide
write_db $eco/5_grt.odb

set keep_outs [keep_off_wide_lines]
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# antennas: a diode beside each gate pin that breaks a ratio, and its net
# routed again in the same session. The global router's own repair stopped
# with signal 11 in placing a diode on this database, after the detailed
# route and on the global routes alike (run eco-route-2), and a detailed
# route in a later session cannot read the wires back (run eco-route-1)
proc violating_pins {report} {
  set pins {}
  set file [open $report]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst term]} {
      set pin [list $net $inst $term]
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
for {set round 0} {[check_antennas -report_file $reports/6_route_antennas_$round.txt] && $round < 3} {incr round} {
  set pins [violating_pins $reports/6_route_antennas_$round.txt]
  if {![llength $pins]} {
    error "antenna violations were found but no violating pin could be read from the report"
  }
  global_route -start_incremental
  set touched [dict create]
  set diodes {}
  foreach entry $pins {
    lassign $entry net_name inst_name term
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name at $inst_name, which the database does not hold"
    }
    set cell [odb::dbInst_create $block $diode [eco_name antenna]]
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend diodes $cell
    [$cell findITerm A] connect $net
    dict set touched $net_name $net
  }
  # only the new diodes move: every routed cell keeps its place
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "route: round $round, [llength $pins] diodes on [dict size $touched] nets"
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}
check_antennas -report_file $reports/6_route_antennas.txt

# the ECO's own cells sized once more on the routed wires, read at the
# sign-off's capacitance units, and the nets of every cell that changed routed
# again in the same session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/6_route_repair.spef
read_corner_spef $eco/6_route_repair.spef
report_route "routed"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -skip_last_gasp
repair_timing -hold -hold_margin 0.0 -setup_margin 0.0
foreach inst [$block getInsts] {
  set cell [$inst getName]
  if {[dict exists $released_cells $cell] &&
      [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $released_cells $cell]} {
    lassign [dict get $released_cells $cell] master x y
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set changed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] ||
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_cells $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set rerouted [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
  }
}
global_route -end_incremental
puts "route: [llength $changed_cells] cells of the ECO sized on the routed wires, [dict size $rerouted] nets routed again"
if {[llength $changed_cells]} {
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}
release_wide_lines $keep_outs
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "route: [rename_new] new cells and nets take the eco_ prefix"
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the design has unrouted nets"
}
write_db $eco/6_route.odb
