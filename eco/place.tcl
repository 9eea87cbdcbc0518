source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
load_eco_stage 2_scan
set block [ord::get_db_block]
source $project/flow/tfb_chip/balance.tcl

# the released cells and where they stand
set released_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set released_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
puts "place: [llength $new_cells] new cells, [dict size $released_cells] released cells with fill"

# a start for each new cell at the mean of the cells that it connects to,
# repeated so that cells joined only to new cells settle between the others
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set position [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set cell_neighbours [dict create]
foreach inst $new_cells {
  dict set cell_neighbours $inst [neighbours $inst]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $cell_neighbours $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] ox oy
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $position $inst]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# only the new cells move
set movable [dict create]
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
legalize_only $movable
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_cells $name] &&
      [dict get $released_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
    puts "place: [$inst getName] moved"
  }
}
set span 0.0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] px py
  set span [expr {max($span, (abs($px - $x) + abs($py - $y)) / double($::dbu))}]
}
puts [format "place: %d new cells placed, %d released cells moved, largest legalizing move %.1f um" \
  [llength $new_cells] $moved $span]
if {$moved} {
  error "released cells moved"
}
write_db $eco/3_place.odb
