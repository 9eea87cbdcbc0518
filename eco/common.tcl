# the released chip database and the ECO's own build folder
set released $project/build/tfb_chip/final.odb
set released_def $project/build/tfb_chip/final.def
set eco $project/build/tfb_chip_eco
file mkdir $eco/reports

# new gates and nets carry the eco_ prefix and a number, and registers keep
# their names from the resynthesized netlist
set eco_count 0
proc eco_name {{kind cell}} {
  incr ::eco_count
  while {[[ord::get_db_block] findInst u_regmap/eco_${kind}_$::eco_count] ne "NULL" ||
         [[ord::get_db_block] findNet u_regmap/eco_${kind}_${::eco_count}_net] ne "NULL"} {
    incr ::eco_count
  }
  return u_regmap/eco_${kind}_$::eco_count
}

proc load_eco_stage {name} {
  global eco
  read_db $eco/$name.odb
  read_constraints
}

# the released database's cells and nets, as the cone stage found them
proc read_released {} {
  global eco released_cells released_nets
  set released_cells [dict create]
  set file [open $eco/released_cells.txt]
  while {[gets $file line] >= 0} {
    dict set released_cells [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set released_nets [dict create]
  set file [open $eco/released_nets.txt]
  while {[gets $file line] >= 0} {
    dict set released_nets [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# cells and nets that a repair or the router added take the prefix too
proc rename_new {} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_cells $name] || [string match u_regmap/eco_* $name] ||
        [string match u_regmap/lane_error_count* $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    regexp {^[A-Za-z]+} [lindex [split $name /] end] kind
    $inst rename [eco_name [string tolower $kind]]
    incr renamed
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $::released_nets $name] || [string match u_regmap/eco_* $name] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net rename [eco_name net]_net
    incr renamed
  }
  return $renamed
}

# the pins of a net, as the released database's list names them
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

# the released nets whose pins the ECO left as they were: their wires stand
# as released, and no repair may buffer them
proc held_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [dict exists $::released_nets $name] &&
        [dict get $::released_nets $name] eq [net_pins $net]} {
      lappend held $net
    }
  }
  return $held
}

# a released cell that a repair resized or moved takes its own master and
# place again
proc restore_released {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getName]
    if {[dict exists $::released_cells $cell] &&
        [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $::released_cells $cell]} {
      lassign [dict get $::released_cells $cell] master x y
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

# detailed placement that moves only the named cells: every other placed
# cell is locked around it
proc legalize_only {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
