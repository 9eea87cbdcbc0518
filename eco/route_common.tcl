# the design as a route writes it out as DEF, held nets with their released
# wires (hold_wires in eco/held.tcl says why DEF), and the routes that the
# route stage runs on it
source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
source $project/eco/held.tcl
set ::clock_tree_built 1
proc read_route_def {def} {
  global lefs eco
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  read_constraints
  set_dont_use $::dont_use
  set ::block [ord::get_db_block]
  set file [open $eco/route_layers.txt]
  lassign [gets $file] bottom top
  close $file
  set_routing_layers -signal $bottom-$top -clock $::clock_bottom-$top
  set_global_routing_layer_adjustment $bottom-$top 0.15
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
}
set reports $eco/reports
read_released

# held nets that a route freed, over all sessions of the stage
set freed_held [dict create]
if {[file exists $eco/freed_held.txt]} {
  set file [open $eco/freed_held.txt]
  while {[gets $file line] >= 0} {
    dict set freed_held $line 1
  }
  close $file
}
proc write_freed_held {} {
  set file [open $::eco/freed_held.txt w]
  foreach name [dict keys $::freed_held] {
    puts $file $name
  }
  close $file
}
set route_round 0
if {[info exists ::env(ROUND)]} {
  set route_round [expr {100 * $::env(ROUND)}]
}

# The route holds the released wires of every net whose pins the ECO left
# (hold_wires): the routers see them only as obstructions. Every other net,
# new, changed, or freed by an earlier pass, loses its wires and is routed
# afresh in each route, since a pin whose net was routed in an earlier pass
# and then held had no access point left (DRT-0300, run eco-route-7). A held
# wire can stand where a new cell's pins need their access, which the router
# cannot mend: the first pass stops after eight iterations, and every held
# net named in a violation that it leaves is freed for the next pass
proc violation_nets {report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}
proc route_free {label first_iterations} {
  global block reports route_round freed_held
  for {set pass 0} {1} {incr pass} {
    set held {}
    foreach net [held_nets] {
      if {![dict exists $freed_held [$net getName]]} {
        lappend held $net
      }
    }
    set held_set [dict create]
    foreach net $held {
      dict set held_set [$net getName] 1
    }
    set wired {}
    set free 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      if {[dict exists $held_set [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
          lappend wired $net
        }
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr free
      }
    }
    puts "route: $label, pass $pass: $free nets to route, [llength $wired] held, [dict size $freed_held] of them freed"
    set keep_outs [keep_off_wide_lines]
    hold_wires $wired
    pin_access
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $reports/6_route_congestion_$route_round.rpt
    set report $reports/6_route_drc_$route_round.rpt
    set iterations [expr {$pass == 0 ? $first_iterations : 64}]
    detailed_route -output_drc $report -droute_end_iter $iterations -or_seed 42 -verbose 1
    release_held $wired
    release_wide_lines $keep_outs
    incr route_round
    set nets [violation_nets $report]
    if {![llength $nets]} {
      puts "route: $label, pass $pass: no violation left"
      return
    }
    set newly 0
    foreach name $nets {
      if {[$block findNet $name] eq "NULL"} {
        error "the route's report names $name, which the database does not hold"
      }
      if {[dict exists $held_set $name]} {
        dict set freed_held $name 1
        incr newly
      }
    }
    puts "route: $label, pass $pass: [llength $nets] nets named in violations, $newly of them held and now freed"
    if {$pass == 3 || ($newly == 0 && $iterations == 64)} {
      error "violations remain after the route's pass $pass ($label), see $report"
    }
  }
}
# A route of only the nets that have no wires, every other wire held, the
# ECO's own included. Each fresh route of every free net broke the antenna
# rule on other nets, round after round (6, 1 and 2 nets, run eco-route-8),
# so diodes and repairs route only the nets that they touch. Should the
# router find a pin without access among the held wires (DRT-0300, run
# eco-route-7), the route of every free net stands in
proc route_touched_pass {label} {
  global block reports route_round
  set routing [dict create]
  set wired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend wired $net
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set routing [$net getName] $net
    }
  }
  puts "route: $label: [dict size $routing] nets to route, [llength $wired] held"
  set keep_outs [keep_off_wide_lines]
  hold_wires $wired
  set report $reports/6_route_drc_$route_round.rpt
  # no pin_access of its own here: after a route in the same session it
  # stopped with a segmentation fault or an out-of-memory abort (run
  # eco-route-9); the detailed router's own pin access serves (eco-route-10)
  set failed [catch {
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $reports/6_route_congestion_$route_round.rpt
    detailed_route -output_drc $report -droute_end_iter 16 -or_seed 42 -verbose 1
  } message]
  release_held $wired
  release_wide_lines $keep_outs
  incr route_round
  if {$failed} {
    puts "route: $label: the route stopped ($message)"
    return [list failed [dict keys $routing]]
  }
  set nets [violation_nets $report]
  if {![llength $nets]} {
    puts "route: $label: no violation left"
    return {}
  }
  puts "route: $label: [llength $nets] nets named in violations, see $report"
  return [list violations [lsort -unique [concat [dict keys $routing] $nets]]]
}

# A route of only the nets that have no wires, every other wire held, the
# ECO's own included. Each fresh route of every free net broke the antenna
# rule on other nets, round after round (6, 1 and 2 nets, run eco-route-8),
# so diodes and repairs route only the nets that they touch. Should that
# route leave a violation or stop, the route of every free net stands in
proc route_touched {label} {
  if {[llength [route_touched_pass $label]]} {
    route_free "$label, every free net" 64
  }
}

# A repair round's route runs in sessions of its own: a sized cell's larger
# pins can meet a wire beside them (four shorts on Metal2 that 64 iterations
# did not mend, run eco-route-12), and a second route in the same session
# stopped on the first's guides (DRT-0218). The nets that the route laid and
# the held nets named in its violations lose their wires and the design goes
# out as DEF for the next session; the third session's route of every free
# net stands in. Returns 1 when the next session is to route again
proc route_repair_round {label session} {
  global block freed_held
  set result [route_touched_pass "$label, session $session"]
  if {![llength $result]} {
    return 0
  }
  if {$session == 2} {
    route_free "$label, every free net" 64
    return 0
  }
  lassign $result kind names
  set freed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the route's report names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $::released_nets $name] && ![dict exists $freed_held $name]} {
      dict set freed_held $name 1
      incr freed
    }
  }
  puts "route: $label, session $session: [llength $names] nets lose their wires for the next session, $freed of them released"
  return 1
}

# antennas: a diode beside each gate pin that breaks a ratio, and its net
# routed again. The global router's own repair stopped with signal 11 in
# placing a diode on this database (run eco-route-2)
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
proc repair_antennas_by_diodes {label} {
  global block reports
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  for {set round 0} {[check_antennas -report_file $reports/6_route_antennas_${label}_$round.txt]} {incr round} {
    if {$round == 5} {
      error "antenna violations remain after five rounds of diodes ($label)"
    }
    set pins [violating_pins $reports/6_route_antennas_${label}_$round.txt]
    if {![llength $pins]} {
      error "antenna violations were found but no violating pin could be read from the report"
    }
    set touched [dict create]
    set diodes [dict create]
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
      dict set diodes [$cell getName] 1
      [$cell findITerm A] connect $net
      dict set touched $net_name $net
    }
    legalize_only $diodes
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: $label round $round, [llength $pins] diodes on [dict size $touched] nets"
    route_touched "antenna diodes, $label round $round"
  }
}
