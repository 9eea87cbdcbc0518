# a repair round on the routed wires, in the released database (import_routed
# in eco/held.tcl says why): the route's result comes in from its DEF, is
# extracted and read at the sign-off's capacitance units, and the ECO's own
# cells are repaired where slack is missed, setup by sizing only, hold at the
# margin of the repair stage, held nets untouched and released cells put
# back. The nets of every cell that changed or came new lose their wires and
# go out for their route (eco/route_touched.tcl); a met round, a round that
# changes no cell, or the fourth round ends the repair
source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
source $project/eco/held.tcl
source $project/eco/access.tcl
set ::clock_tree_built 1
set round $::env(ROUND)
load_eco_stage 6_route_${round}_base
set_dont_use $dont_use
set block [ord::get_db_block]
read_released
# the global route's guides in the database made the resizer's first size
# change stop with signal 11 in the global router's callback (run
# eco-route-12), so none are kept: the routed wires stand
foreach net [$block getNets] {
  $net clearGuides
}
file delete $eco/6_route_repaired.odb
import_routed $eco/6_route_$round.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/6_route_repair.spef
read_corner_spef $eco/6_route_repair.spef
proc report_route {label} {
  puts [format "route: %s: setup %.3f ns at slow, hold %.3f ns at fast" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
report_route "routed, repair round $round"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3

# the release's own least setup slack is 0.000 ns (a latch that borrows),
# and hold is asked to keep a little margin at fast
set setup_met [expr {[worst_slack -max -corner slow] >= -0.0005}]
set hold_met [expr {[worst_slack -min -corner fast] >= 0.02}]
# the extraction dropped the router's patches from every wire in the
# database (wire_patches in eco/held.tcl): the wires come back from the
# route's DEF before the database is written
proc copy_routed_wires {nets} {
  global eco round
  set copy [open_copy $eco/6_route_$round.def]
  set copied [copy_wires $copy $nets]
  odb::dbDatabase_destroy $copy
  return $copied
}
if {$setup_met && $hold_met} {
  puts "route: repair round $round: slack met; [copy_routed_wires [signal_nets]] nets took the route's wires with their patches again"
  write_db $eco/6_route_repaired.odb
  exit
}
if {$round == 3} {
  puts "route: slack still missed after three rounds of repair on the routed wires; [copy_routed_wires [signal_nets]] nets took the route's wires with their patches again"
  write_db $eco/6_route_repaired.odb
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Setup is repaired by sizing the ECO's own cells on the worst path up, one
# cell at a time, each size judged on the extraction: a cell whose size the
# resizer changed lost its net's wires, and its estimate, taken for the
# routed wires, showed 0.000 ns where the next round's extraction found
# -0.459 ns (run eco-route-13). Here each net keeps its extracted wires
# until the round's route, and the size that most raises the worst slack at
# slow, without taking hold at fast below the round's own, is kept
proc path_cells {} {
  set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -format full -to [get_property $worst endpoint]
  set text [sta::redirect_string_end]
  set cells {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:[-0-9.]+\s+)+[\^v]\s+(\S+)/[^/\s]+\s+\(sg13g2_} $line -> name]} {
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set pair [list $cell [sta::sta_to_db_inst $cell]]
      if {$pair ni $cells} {
        lappend cells $pair
      }
    }
  }
  return $cells
}
proc larger_masters {master} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} $master -> base size]} {
    return {}
  }
  set larger {}
  foreach candidate {1 2 4 8 16} {
    if {$candidate > $size && "${base}_$candidate" ni $::dont_use &&
        [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
      lappend larger ${base}_$candidate
    }
  }
  return [lrange $larger 0 1]
}
proc size_on_extraction {max_moves} {
  global block released_cells
  set hold_floor [expr {min([worst_slack -min -corner fast], 0.02)}]
  for {set move 0} {$move < $max_moves} {incr move} {
    set worst [worst_slack -max -corner slow]
    if {$worst >= -0.0005} {
      break
    }
    set best ""
    set best_slack $worst
    foreach pair [path_cells] {
      lassign $pair cell inst
      if {[dict exists $released_cells [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach larger [larger_masters $master] {
        replace_cell $cell $larger
        set slack [worst_slack -max -corner slow]
        if {$slack > $best_slack + 0.0005 && [worst_slack -min -corner fast] >= $hold_floor} {
          set best [list $cell $inst $larger]
          set best_slack $slack
        }
        replace_cell $cell $master
      }
    }
    if {$best eq ""} {
      puts "route: no size of the worst path's ECO cells raises setup past [format %.3f $worst] ns"
      break
    }
    lassign $best cell inst larger
    replace_cell $cell $larger
    puts [format "route: %s to %s, setup %.3f ns" [$inst getName] $larger $best_slack]
  }
}
if {!$setup_met} {
  size_on_extraction 40
}
# hold by the resizer, on the ECO's own nets; in a routed design it hands
# each changed net to the global router, which stopped with signal 11 when
# it had not routed in the session (run eco-route-12), so it routes here
if {[worst_slack -min -corner fast] < 0.02} {
  set file [open $eco/route_layers.txt]
  lassign [gets $file] bottom top
  close $file
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
  set_global_routing_layer_adjustment $bottom-$top 0.15
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  global_route -congestion_iterations 50 -congestion_report_file $eco/reports/6_route_repair_congestion_$round.rpt
  # the incremental route writes its congestion report under a name of its
  # own in the working folder unless given one
  global_route -start_incremental -congestion_report_file $eco/reports/6_route_repair_incremental_$round.rpt
  foreach net [held_nets] {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
  global_route -end_incremental -congestion_report_file $eco/reports/6_route_repair_incremental_$round.rpt
}
set restored [restore_released]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  $net clearGuides
}
report_route "repair round $round, sized"
report_checks -path_delay max -corner slow -fields {cap slew fanout} -digits 3
set moved [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] ||
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved [$inst getName] $inst
  }
}
# every net that no sized or added cell touches takes its wires again from
# the route's DEF: those of the released cells put back lost them, and the
# extraction dropped the patches of all
set touched [dict create]
dict for {name inst} $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set untouched {}
foreach net [signal_nets] {
  if {![dict exists $touched [$net getName]]} {
    lappend untouched $net
  }
}
puts "route: repair round $round: [copy_routed_wires $untouched] nets that no changed cell touches took the route's wires again"
if {![dict size $moved]} {
  puts "route: repair round $round changed no cell"
  write_db $eco/6_route_repaired.odb
  exit
}
legalize_only $moved
# a sized or added cell with a pin under held wires moves to free sites
# (eco/access.tcl)
set new_moved {}
dict for {name inst} $moved {
  if {![dict exists $released_cells $name]} {
    lappend new_moved $inst
  }
}
lassign [clear_pin_access $new_moved [held_nets] 16 100000 0] blocked cleared stuck
puts "route: repair round $round: $blocked sized or added cells had a signal pin under held wires, $cleared moved to free sites, $stuck found none"
# the resizer itself takes the wires off the nets that it changed
dict for {name inst} $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
puts "route: repair round $round: [dict size $moved] cells sized or added ($restored released put back), $rerouted nets to route again"
set next [expr {$round + 1}]
write_def $eco/6_route_${next}_in.def
write_db $eco/6_route_${next}_base.odb
