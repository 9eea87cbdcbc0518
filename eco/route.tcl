source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
set ::clock_tree_built 1
load_eco_stage 5_repair
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $eco/reports
read_released

# nets that the ECO made or whose pins it changed; the rest keep their wires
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
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
puts "route: [llength $changed] nets new or changed"

# the changed nets lose their wires, and the whole design is routed globally
# so that they get guides; the detailed router keeps every wire that stands
# and routes the nets without one. The incremental global route, started in
# a session that read the routed database, gave the new nets no guides
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route_congestion.rpt -verbose
write_guides $eco/6_route.guide
write_db $eco/5_grt.odb

# the detailed router takes the guides of the nets that it must route and
# keeps every other wire as it stands. Some released wires at off-grid pins
# of the pads, SRAMs and partitions cannot be read back by the router
# (DRT-1010, a non-orthogonal segment); such a net loses its wire too and is
# routed again, in up to twenty rounds. The nets are read from the session's
# standard output, which holds every message of the failed round when the
# router stops, where the log file may not yet
proc route_guides {names} {
  global eco
  set in [open $eco/6_route.guide]
  set out [open $eco/6_route_changed.guide w]
  set writing 0
  set header 1
  while {[gets $in line] >= 0} {
    if {$header} {
      set writing [dict exists $names $line]
      set header 0
    }
    if {$writing} {
      puts $out $line
    }
    if {$line eq ")"} {
      set header 1
    }
  }
  close $in
  close $out
  read_guides $eco/6_route_changed.guide
}
proc route_nets {} {
  global block reports to_route log_start
  for {set round 0} {1} {incr round} {
    route_guides $to_route
    if {![catch {detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1} message]} {
      return
    }
    set log [open $::env(ROUTE_LOG)]
    seek $log $log_start
    set unread [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} [read $log]]
    close $log
    set destroyed 0
    foreach {line name} $unread {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set to_route $name 1
        incr destroyed
        puts "route: $name is routed again, since the router cannot read its wire"
      }
    }
    if {$round == 19 || !$destroyed} {
      error "detailed route: $message"
    }
  }
}
set to_route [dict create]
foreach net $changed {
  dict set to_route [$net getName] 1
}

# the unreadable nets that earlier runs of this stage found are routed again
# from the start, which saves the rounds that would find them
set file [open $project/eco/unreadable_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$name ne "" && ![string match #* $name] && $net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set to_route $name 1
  }
}
close $file
set keep_outs [keep_off_wide_lines]
set log_start [file size $::env(ROUTE_LOG)]
route_nets

# antennas left after routing get diodes, and their nets are routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set to_route [$net getName] 1
    }
  }
  write_guides $eco/6_route.guide
  route_nets
}
check_antennas -report_file $reports/6_route_antennas.txt
set file [open $reports/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $to_route]] \n]
close $file
release_wide_lines $keep_outs
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
puts "route: [rename_new] new cells and nets take the eco_ prefix"
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the design has unrouted nets"
}
write_db $eco/6_route.odb
