# pin access among the held wires: the route stage's first pass found 963
# Metal2 shorts between held wires and new nets, most at the pins of new
# cells placed under a held Metal2 wire, where no access is left; the pass
# then freed the 361 held nets named in them, and each such net is routed
# again (run eco-route-14). Before the route, each new cell with a signal pin
# under a held wire's Metal1, Via1 or Metal2 shape, or under a supply via
# stack's Metal2, moves to the nearest free sites where none of its signal
# pins is, in a row of the same orientation. Released cells stay where they
# are

# the rows of the core by their place in y, each with its spans in x (the
# macros split some), orientation and site width
proc access_rows {} {
  set lines [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $lines $y]} {
      dict set lines $y [list $y [$box yMax] {} [$row getOrient] [[$row getSite] getWidth]]
    }
    set line [dict get $lines $y]
    lset line 2 [lsort -integer -index 0 [concat [lindex $line 2] [list [list [$box xMin] [$box xMax]]]]]
    dict set lines $y $line
  }
  set rows [lsort -integer -index 0 [dict values $lines]]
  set ::access_bottoms [lmap row $rows {lindex $row 0}]
  return $rows
}

# the index of the rows that a span of y reaches, by bisection on the
# rows' bottoms (access_rows sets them)
proc access_row_range {rows y1 y2} {
  set first [lsearch -integer -sorted -bisect $::access_bottoms $y1]
  if {$first < 0} {
    set first 0
  } elseif {[lindex $rows $first 1] <= $y1} {
    incr first
  }
  set last [lsearch -integer -sorted -bisect $::access_bottoms [expr {$y2 - 1}]]
  return [list $first $last]
}

# merged, sorted intervals: a list of starts and a list of ends
proc access_merge {intervals} {
  set starts {}
  set ends {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $ends] && $a <= [lindex $ends end]} {
      if {$b > [lindex $ends end]} {
        lset ends end $b
      }
    } else {
      lappend starts $a
      lappend ends $b
    }
  }
  return [list $starts $ends]
}

# does [a, b] meet a merged interval list
proc access_meets {merged a b} {
  lassign $merged starts ends
  set i [lsearch -integer -sorted -bisect $starts $b]
  return [expr {$i >= 0 && [lindex $ends $i] >= $a}]
}

# the shapes that block a pin's access: held wires on Metal1, Via1 and
# Metal2 (segments, via pads and patches), and the supply grid's Metal2 pads
proc access_blockers {held rows} {
  set layers {Metal1 Via1 Metal2}
  set per_row [dict create]
  set add {{x1 y1 x2 y2} {
    upvar per_row per_row rows rows
    lassign [access_row_range $rows $y1 $y2] first last
    for {set r $first} {$r <= $last} {incr r} {
      dict lappend per_row $r [list $x1 $x2]
    }
  }}
  foreach net $held {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] in $layers} {
            apply $add [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        if {[$layer getName] in $layers} {
          apply $add $x1 $y1 $x2 $y2
        }
      }
    }
    foreach patch [wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      if {[$layer getName] in $layers} {
        apply $add $x1 $y1 $x2 $y2
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
              apply $add [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq "Metal2"} {
          apply $add [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
  set merged [dict create]
  dict for {r intervals} $per_row {
    dict set merged $r [access_merge $intervals]
  }
  return $merged
}

# the signal pins' Metal1 spans in x of a master placed in a row of the
# given orientation, from its origin
proc access_pin_spans {master orient} {
  set spans {}
  set width [$master getWidth]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
          if {$orient in {MY R180}} {
            lappend spans [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
          } else {
            lappend spans [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  return $spans
}

# A pin is reached by a Via1 whose centre lies on the pin's Metal1 and whose
# Metal2 pad keeps its spacing from every held shape: the pad's half width
# and the Metal2 spacing, 0.36 um in all, clear on both sides. A pin with no
# such place is blocked
set access_clearance 360

proc access_pin_free {merged a b} {
  set r $::access_clearance
  set centre_low [expr {min($a + 100, ($a + $b) / 2)}]
  set centre_high [expr {max($b - 100, ($a + $b) / 2)}]
  lassign $merged starts ends
  # the gaps between the merged intervals near the pin
  set i [lsearch -integer -sorted -bisect $starts [expr {$centre_low - $r}]]
  set gap_start [expr {$i < 0 ? -1000000000 : [lindex $ends $i]}]
  for {set j [expr {$i + 1}]} {1} {incr j} {
    set gap_end [expr {$j < [llength $starts] ? [lindex $starts $j] : 1000000000}]
    set low [expr {max($gap_start + $r, $centre_low)}]
    set high [expr {min($gap_end - $r, $centre_high)}]
    if {$low <= $high} {
      return 1
    }
    if {$gap_end - $r > $centre_high || $j >= [llength $starts]} {
      return 0
    }
    set gap_start [lindex $ends $j]
  }
}

proc access_blocked {blockers r x spans} {
  if {![dict exists $blockers $r]} {
    return 0
  }
  set merged [dict get $blockers $r]
  foreach span $spans {
    lassign $span a b
    if {![access_pin_free $merged [expr {$x + $a}] [expr {$x + $b}]]} {
      return 1
    }
  }
  return 0
}

# the half perimeter of the signal nets of a cell, clock nets and nets of
# more than 16 pins left out, and the centre of the other pins of those nets
proc access_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $nets} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} {
      continue
    }
    lappend nets $net
  }
  return $nets
}
proc access_hpwl {nets} {
  set total 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return $total
}
proc access_target {inst nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    set nx {}
    set ny {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend nx [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ny [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $nx]} {
      lappend xs [expr {([tcl::mathfunc::max {*}$nx] + [tcl::mathfunc::min {*}$nx]) / 2}]
      lappend ys [expr {([tcl::mathfunc::max {*}$ny] + [tcl::mathfunc::min {*}$ny]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [$inst getBBox]
  return [list [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [$box getDX] / 2}] \
    [expr {[lindex $ys [expr {[llength $ys] / 2}]] - [$box getDY] / 2}]]
}

# a cell that drives or takes a clock, or holds state, moves only when its
# pins are blocked: the clock stage placed the leaves beside their flops
proc access_fixed_kind {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the free, unblocked place nearest to a point, in rows of the cell's
# height within the window around it: {row x y orientation} or {}
proc access_find {rows merged_rows blockers master tx ty rows_window x_window} {
  lassign [access_row_range $rows $ty [expr {$ty + 1}]] r0
  set width [$master getWidth]
  set best ""
  set best_distance ""
  for {set r [expr {max(0, $r0 - $rows_window)}]} {$r <= min([llength $rows] - 1, $r0 + $rows_window)} {incr r} {
    lassign [lindex $rows $r] ry1 ry2 segments orient site_width
    if {$ry2 - $ry1 != [$master getHeight]} {
      continue
    }
    set dy [expr {abs($ry1 - $ty)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set spans [access_pin_spans $master $orient]
    set occupancy [expr {[dict exists $merged_rows $r] ? [dict get $merged_rows $r] : {{} {}}}]
    lassign [lindex $segments 0] rx1
    set centre [expr {$rx1 + round(double($tx - $rx1) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $x_window} {incr step} {
      if {$best ne "" && $step * $site_width + $dy >= $best_distance} {
        break
      }
      set found 0
      foreach x [list [expr {$centre + $step * $site_width}] [expr {$centre - $step * $site_width}]] {
        set inside 0
        foreach segment $segments {
          if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
            set inside 1
            break
          }
        }
        if {!$inside || [access_meets $occupancy [expr {$x + 1}] [expr {$x + $width - 1}]] ||
            [access_blocked $blockers $r $x $spans]} {
          continue
        }
        set distance [expr {$dy + abs($x - $tx)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $r $x $ry1 $orient]
          set best_distance $distance
        }
        set found 1
        break
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# Moves each new cell whose pins are blocked to the free, unblocked place,
# near its own or near the centre of its nets' other pins, that gives its
# nets the shorter half perimeter; with improve set, every other new cell
# of logic also moves to the free, unblocked place nearest that centre if
# it shortens its nets by 2 um or more: the cells that the first form moved
# to the nearest free place (median 15 um) took the counters' nets from
# 1,648 to 2,315 um on the worst path, and it missed setup by 1.793 ns
# routed (run eco-route-15). Returns the cells blocked, moved while blocked,
# left blocked for want of a place, and moved to shorten their nets
proc clear_pin_access {new_cells held {rows_window 8} {x_window 60000} {improve 0}} {
  set block [ord::get_db_block]
  set rows [access_rows]
  set blockers [access_blockers $held $rows]
  # the rows' occupancy by every placed cell, macro and hard blockage
  set occupied [dict create]
  set occupy {{r x1 x2} {
    upvar occupied occupied
    dict lappend occupied $r [list $x1 $x2]
  }}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    lassign [access_row_range $rows [$box yMin] [$box yMax]] first last
    for {set r $first} {$r <= $last} {incr r} {
      apply $occupy $r [$box xMin] [$box xMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lassign [access_row_range $rows [$box yMin] [$box yMax]] first last
    for {set r $first} {$r <= $last} {incr r} {
      apply $occupy $r [$box xMin] [$box xMax]
    }
  }
  set merged_rows [dict create]
  dict for {r intervals} $occupied {
    dict set merged_rows $r [access_merge $intervals]
  }
  set moved 0
  set stuck 0
  set blocked_cells 0
  set improved 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    lassign [access_row_range $rows [$box yMin] [$box yMax]] r0 r_last
    if {$r0 != $r_last} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set master [$inst getMaster]
    set blocked [access_blocked $blockers $r0 $x0 [access_pin_spans $master $orient0]]
    if {!$blocked && (!$improve || [access_fixed_kind $inst])} {
      continue
    }
    set nets [access_nets $inst]
    set target [access_target $inst $nets]
    if {!$blocked && ![llength $target]} {
      continue
    }
    if {$blocked} {
      incr blocked_cells
    }
    set width [$master getWidth]
    # the cell's own place counts as free while it looks for another
    set own [dict exists $merged_rows $r0]
    if {$own} {
      set kept [dict get $merged_rows $r0]
      dict set merged_rows $r0 [access_without $kept $x0 [expr {$x0 + $width}]]
    }
    set candidates {}
    if {$blocked} {
      lappend candidates [access_find $rows $merged_rows $blockers $master $x0 $y0 $rows_window $x_window]
    }
    if {[llength $target]} {
      lappend candidates [access_find $rows $merged_rows $blockers $master {*}$target $rows_window $x_window]
    }
    set hpwl0 [access_hpwl $nets]
    set best ""
    set best_hpwl [expr {$blocked ? "" : $hpwl0 - 2000}]
    foreach candidate $candidates {
      if {$candidate eq ""} {
        continue
      }
      lassign $candidate r x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      set hpwl [access_hpwl $nets]
      if {$best_hpwl eq "" || $hpwl < $best_hpwl} {
        set best $candidate
        set best_hpwl $hpwl
      }
    }
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    if {$best eq ""} {
      if {$own} {
        dict set merged_rows $r0 $kept
      }
      if {$blocked} {
        incr stuck
      }
      continue
    }
    lassign $best r x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set occupancy [expr {[dict exists $merged_rows $r] ? [dict get $merged_rows $r] : {{} {}}}]
    lassign $occupancy starts ends
    set intervals [lmap a $starts b $ends {list $a $b}]
    lappend intervals [list $x [expr {$x + $width}]]
    dict set merged_rows $r [access_merge $intervals]
    if {$blocked} {
      incr moved
    } else {
      incr improved
    }
  }
  return [list $blocked_cells $moved $stuck $improved]
}

# a merged interval list with [a, b] taken out (a cell's own place)
proc access_without {merged a b} {
  lassign $merged starts ends
  set intervals {}
  foreach s $starts e $ends {
    if {$e <= $a || $s >= $b} {
      lappend intervals [list $s $e]
      continue
    }
    if {$s < $a} {
      lappend intervals [list $s $a]
    }
    if {$e > $b} {
      lappend intervals [list $b $e]
    }
  }
  return [access_merge $intervals]
}
