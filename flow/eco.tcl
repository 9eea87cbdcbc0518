source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
# repair on the routed database, on the flow's own extraction read at the
# sign-off's capacitance units (common.tcl)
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
read_corner_spef $build/$name.spef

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
# where each cell stands, and which cell it is, and what each net connects,
# before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# EDIT names a script of edits made before the repair
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}


# setup and hold in the stage's mode; slew and capacitance are left to the
# global-route stage's repair, since a repair of them here buffered long nets
# for loads that the extraction does not yet hold (the new nets have no
# wires), and after the new route such buffers drove up to 1.17 pF against
# 300 fF (run chip-signoff-4)
# with REPAIR=0 the stage only routes the design anew, after the clock
# trims, whose new clock nets have no wires until then: a repair on that
# extraction saw those nets without wire and left hold misses that only the
# new route showed (run chip-route-8)
set repair 1
if {[info exists ::env(REPAIR)]} {
  set repair $::env(REPAIR)
}
# SETUP_MARGIN and HOLD_MARGIN widen the repair's margins (0.05 ns) in the
# last stage, since its new route still moves some paths' slack
set setup_margin 0.05
if {[info exists ::env(SETUP_MARGIN)]} {
  set setup_margin $::env(SETUP_MARGIN)
}
set hold_margin 0.05
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
# with ROUTE=0 the repair is saved unrouted for a repair in the other mode:
# the nets that it changed lose their wires, and the next stage routes
set route 1
if {[info exists ::env(ROUTE)]} {
  set route $::env(ROUTE)
}
if {$repair} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  report_eco "repaired"
}
# The slew and capacitance repair after the new global route runs in func
# (below), and passes over nets that case analysis holds still; the chip's
# constraints hold the scan inputs in func and the test controls in both
# modes. The hold cells that this unrouted stage hangs on a scan input's net
# were thus never repaired for slew or capacitance: a chain of delay cells
# from a scan input pad to its chain's head drove 427 fF against 300 fF and
# gave 2.77 ns of slew at slow against 2.51 ns (run chip-signoff-19). In this
# stage the new nets have no wires, so every net is estimated from its
# placement for a repair in this stage's mode, with the test controls freed
# as in the global-route shift stage, and hold is repaired again on the
# nets that it buffered
if {$repair && !$route} {
  estimate_parasitics -placement
  set controls [get_ports -quiet {test_mode scan_en}]
  if {$::MODE eq "shift" && [llength $controls]} {
    unset_case_analysis $controls
  }
  repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000
  if {$::MODE eq "shift" && [llength $controls]} {
    set_case_analysis 1 $controls
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  report_eco "repaired for slew and capacitance on placement estimates"
}

# cells that stand unchanged keep their place; only new and resized cells move
proc unchanged {inst} {
  set cell [$inst getName]
  return [expr {[dict exists $::cells_before $cell] &&
    [dict get $::cells_before $cell] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    lappend locked $inst
  }
}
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
  if {![unchanged $inst]} {
    incr changed
  }
}
puts "eco: $changed cells new, resized or moved"

# with ROUTE=0 the repair is saved unrouted (above)
if {!$route} {
  set cleared 0
  foreach net [$block getNets] {
    set name_of [$net getName]
    if {(![dict exists $nets_before $name_of] || [dict get $nets_before $name_of] ne [net_pins $net]) &&
        [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared nets changed by the repair lose their wires"
  save_stage $name
  exit 0
}

# GUIDES names the route before this one. Every net whose pins all lie
# inside its earlier guides keeps them, so that the paths and the clock
# trunk that no edit touched keep the wires that the trims and repairs were
# measured on; only the nets that the edits and repairs changed take the
# fresh global route's guides, widened (below)
proc read_guide_file {path} {
  set guides [dict create]
  set file [open $path]
  set net ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set net ""
    } elseif {$net eq ""} {
      set net $line
      dict set guides $net {}
    } else {
      dict lappend guides $net $line
    }
  }
  close $file
  return $guides
}
proc pins_inside {net rects} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set found 0
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$top
set_global_routing_layer_adjustment $bottom-$top 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment TopMetal1 0
set_global_routing_layer_adjustment TopMetal2 0
set congestion {}
if {[info exists ::env(GUIDES)]} {
  set earlier [read_guide_file $::env(GUIDES)]
  # the clock nets are given Metal3 up in the fresh route, as in the
  # partition: the new clock nets of the trims do not fit on TopMetal1 and
  # TopMetal2 alone. The unchanged clock nets, the trunk among them, keep
  # their earlier guides there
  set_routing_layers -signal $bottom-$top -clock Metal3-$top
  # the fresh route's overflow is allowed, since the detailed router meets
  # it as it met the global-route stage's; the detailed route is checked
  set congestion -allow_congestion
}

# the design is routed globally afresh, and every signal net is routed again
# on the guides below: the detailed router does not read back some of its
# own wires from a saved database at pins of pads, SRAMs and partitions off
# the track grid (DRT-1010), so no wire is kept
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 {*}$congestion \
  -congestion_report_file $reports/${name}_congestion.rpt -verbose

# slew, capacitance and fanout on the new global routes, where every net has
# a wire again: after the new route a hold buffer of the repair above drove
# 353.6 fF against 300 fF (run chip-partial-9); setup is repaired after it
# With REPAIR=0 there is no such repair: the fresh route's estimates are
# not those of the earlier guides that most nets keep, and a repair on them
# buffers paths whose other nets keep their guides (run chip-trial-3)
if {$repair} {
  estimate_parasitics -global_routing
  repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -skip_last_gasp
  # the legalised design is routed globally again in full: the incremental
  # update after this repair ran 78 minutes without ending on a route that
  # was allowed its congestion (run clean-build-9), where the full route
  # took 9 (run chip-trial-8)
  detailed_placement
  global_route -congestion_iterations 50 {*}$congestion \
    -congestion_report_file $reports/${name}_congestion_repaired.rpt -verbose
  check_placement -verbose
}
write_guides $build/$name.guide

# The fresh guides of the changed nets were laid beside the fresh routes of
# the other nets, not beside the earlier guides that those keep. Each changed
# net that spans up to twelve routing cells is given its box, one cell wider
# all round, on Metal2 to Metal5 besides its own guides, and each longer one
# its guides one cell wider, so that the detailed router finds room beside
# the kept wires
proc widen_guides {rects tile die} {
  if {[llength $rects] == 0} {
    return $rects
  }
  lassign $die dx1 dy1 dx2 dy2
  set bx1 [lindex $rects 0 0]
  set by1 [lindex $rects 0 1]
  set bx2 [lindex $rects 0 2]
  set by2 [lindex $rects 0 3]
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set bx1 [expr {min($bx1, $x1)}]
    set by1 [expr {min($by1, $y1)}]
    set bx2 [expr {max($bx2, $x2)}]
    set by2 [expr {max($by2, $y2)}]
  }
  set out {}
  if {$bx2 - $bx1 <= 12 * $tile && $by2 - $by1 <= 12 * $tile} {
    set box [list [expr {max($dx1, $bx1 - $tile)}] [expr {max($dy1, $by1 - $tile)}] \
                  [expr {min($dx2, $bx2 + $tile)}] [expr {min($dy2, $by2 + $tile)}]]
    set out $rects
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      lappend out [concat $box $layer]
    }
  } else {
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2 layer
      lappend out [list [expr {max($dx1, $x1 - $tile)}] [expr {max($dy1, $y1 - $tile)}] \
                        [expr {min($dx2, $x2 + $tile)}] [expr {min($dy2, $y2 + $tile)}] $layer]
    }
  }
  return $out
}
if {[info exists ::env(GUIDES)]} {
  set fresh [read_guide_file $build/$name.guide]
  # the routing cell is the guides' most common width
  set widths [dict create]
  dict for {net_name rects} $fresh {
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      dict incr widths [expr {min($x2 - $x1, $y2 - $y1)}]
    }
  }
  set tile 0
  set most 0
  dict for {width count} $widths {
    if {$count > $most} {
      set most $count
      set tile $width
    }
  }
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set kept 0
  set renewed 0
  foreach net_name [dict keys $fresh] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $earlier $net_name] && [pins_inside $net [dict get $earlier $net_name]]} {
      dict set fresh $net_name [dict get $earlier $net_name]
      incr kept
    } else {
      dict set fresh $net_name [widen_guides [dict get $fresh $net_name] $tile $die]
      incr renewed
    }
  }
  set file [open $build/$name.guide w]
  dict for {net_name rects} $fresh {
    puts $file "$net_name\n("
    foreach rect $rects {
      puts $file $rect
    }
    puts $file ")"
  }
  close $file
  puts "eco: $kept nets keep the guides of $::env(GUIDES), $renewed take new ones, widened by a routing cell of $tile"
}
read_guides $build/$name.guide
set keep_outs [keep_off_wide_lines]
detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1

# antennas left after routing get diodes and another routing pass, as after
# the first detailed route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  # the diode repair routes the changed nets again in the global router,
  # whose guides after a congested full route the detailed router refuses
  # (DRT-0352, run chip-trial-7): it routes on the written guides instead
  read_guides $build/$name.guide
  detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
}
check_antennas -report_file $reports/${name}_antennas.txt
release_wide_lines $keep_outs
stop_on_route_violations $name $reports/${name}_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the design has unrouted nets"
}
save_stage $name
# timing on the new route's own extraction; the figures above this point
# were read on the extraction before the route and on global-route estimates
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/${name}_routed.spef
read_corner_spef $build/${name}_routed.spef
report_eco "routed again"

