source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
read_db $released
read_constraints
set block [ord::get_db_block]
source $project/flow/tfb_chip/balance.tcl
source $eco/cones_data.tcl
set new_register_names [dict create]
foreach entry $eco_new_registers {
  dict set new_register_names [lindex $entry 0] 1
}
set fanout_limit 8

# what each released net connects, for the route stage to find the nets
# that the ECO changed
set file [open $eco/released_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $file [list [$net getName] [lsort $pins]]
}
close $file
set file [open $eco/released_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

# no new name may stand in the released database
set clashes {}
foreach entry [concat $eco_new_registers $eco_cells] {
  set name [lindex $entry 0]
  if {[$block findInst $name] ne "NULL"} {
    lappend clashes $name
  }
}
foreach entry $eco_cells {
  foreach {pin connection} [lindex $entry 2] {
    lassign $connection kind name
    if {$kind eq "new" && [$block findNet $name] ne "NULL"} {
      lappend clashes $name
    }
  }
}
if {[llength $clashes]} {
  error "new names already in the database: [lrange $clashes 0 9]"
}

# existing nets at the cone boundary, found by register or top-level net
proc boundary_net {kind name} {
  set block [ord::get_db_block]
  switch -- $kind {
    top {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name at the cone boundary"
      }
      return $net
    }
    q {
      set net [[pin_of [find_inst $name] Q] getNet]
      if {$net eq "NULL"} {
        error "$name/Q drives no net"
      }
      return $net
    }
  }
  error "unknown boundary kind $kind"
}

proc cone_net {connection} {
  lassign $connection kind name
  if {$kind eq "new"} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
  }
  return [boundary_net $kind $name]
}

# cells of the cones and the new registers
set created 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin connection} $pins {
    [pin_of $inst $pin] connect [cone_net $connection]
  }
  incr created
}
foreach entry $eco_new_registers {
  lassign $entry name synthesized master q_net pin connection
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [pin_of $inst D] connect [cone_net $connection]
  [pin_of $inst Q] connect [cone_net [list new $q_net]]
  incr created
}
puts "cones: $created cells created"

# the changed registers take their data from the new cones
set old_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name pin connection
  set iterm [pin_of [find_inst $name] $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $connection]
}

# the old cones' gates that now drive nothing are removed, with the antenna
# diodes on their nets; registers, macros and clock cells are never touched
proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set removed {}
set stack $old_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend stack {*}$inputs
}
set file [open $eco/reports/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "cones: [llength $removed] cells of the old cones removed"

# boundary nets past the fanout limit read the cones through one tap buffer,
# hung where the source's buffer tree has a load to spare
proc is_new {iterm} {
  set name [[$iterm getInst] getName]
  return [expr {[string match u_regmap/eco_* $name] || [dict exists $::new_register_names $name]}]
}
proc spare_point {net} {
  while {1} {
    set old 0
    foreach iterm [net_loads $net] {
      if {![is_new $iterm]} {
        incr old
      }
    }
    if {$old < $::fanout_limit} {
      return $net
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "no load to spare on [$net getName] or its buffer tree"
    }
    set net [[pin_of [$driver getInst] A] getNet]
  }
}
set tapped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [string match u_regmap/eco_* [$net getName]]} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set new_loads {}
  foreach iterm $loads {
    if {[is_new $iterm]} {
      lappend new_loads $iterm
    }
  }
  if {![llength $new_loads]} {
    continue
  }
  set name [eco_name tap]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  [pin_of $tap A] connect [spare_point $net]
  [pin_of $tap X] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  incr tapped
}
puts "cones: $tapped boundary nets read through a tap buffer"

write_db $eco/1_cones.odb
