read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set modes {func shift}

# sdc reading
# the written constraints are plain Tcl, so they run in a safe interpreter
# where each timing command only records its arguments; an unknown command
# stops the list rather than being skipped
set switches {-clock_fall -min -max -add_delay -rise -fall -setup -hold -start -end -ignore_clock_latency
              -pin_load -wire_load -invert -combinational -network_latency_included -source_latency_included}
set options {-name -period -waveform -source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift
             -clock -reference_pin -from -to -through -rise_from -fall_from -rise_to -fall_to -comment}
set recorded {create_clock create_generated_clock set_input_delay set_output_delay set_max_delay set_min_delay
              set_false_path set_multicycle_path set_case_analysis set_load}
set ignored {current_design set_units set_clock_uncertainty set_propagated_clock set_timing_derate set_driving_cell
             set_disable_timing set_clock_transition set_clock_latency set_input_transition set_max_transition
             set_max_capacitance set_max_fanout set_wire_load_model set_operating_conditions}

proc read_constraints {path} {
  set sdc [interp create -safe]
  $sdc eval {
    set records {}
    proc get_ports {names} { list ports $names }
    proc get_clocks {names} { list clocks $names }
    proc get_cells {args} { list cells [lindex $args end] }
    proc get_pins {args} { list pins [lindex $args end] }
    proc get_nets {args} { list nets [lindex $args end] }
  }
  foreach command $::recorded {
    $sdc eval [list proc $command args "lappend ::records \[list $command \$args\]"]
  }
  foreach command $::ignored {
    $sdc eval [list proc $command args {}]
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {$sdc eval $text} message]} {
    error "$path: $message"
  }
  set records [$sdc eval {set records}]
  interp delete $sdc
  return $records
}

# {kind names} pairs of an object argument, whether one query or a list of them
proc objects {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {ports clocks cells pins nets}} {
    return [list $value]
  }
  set found {}
  foreach item $value {
    if {[llength $item] != 2 || [lindex $item 0] ni {ports clocks cells pins nets}} {
      error "not an object query: $value"
    }
    lappend found $item
  }
  return $found
}

# port names that an object argument selects, with wildcards expanded
proc ports_of {value} {
  set names {}
  foreach item [objects $value] {
    if {[lindex $item 0] ne "ports"} {
      continue
    }
    foreach pattern [lindex $item 1] {
      set matched [lsearch -all -inline -exact $::port_names $pattern]
      if {![llength $matched]} {
        set matched [lsearch -all -inline -glob $::port_names [string map {[ \\[ ] \\]} $pattern]]
      }
      if {![llength $matched]} {
        error "no chip pin matches $pattern"
      }
      lappend names {*}$matched
    }
  }
  return $names
}

proc clocks_of {value} {
  set names {}
  foreach item [objects $value] {
    if {[lindex $item 0] ne "clocks"} {
      error "not a clock: $value"
    }
    lappend names {*}[lindex $item 1]
  }
  return $names
}

# switches, options and positional arguments of one command
proc parse {command arguments} {
  set parsed [dict create positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $::switches} {
      dict set parsed $word 1
    } elseif {$word in $::options} {
      incr index
      dict set parsed $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: option $word is not read by the pin list"
    } else {
      dict lappend parsed positional $word
    }
  }
  return $parsed
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

# budgets of one mode
# a pin that two kinds of budget or two clocks name is refused, since one
# row cannot give both
proc set_budget {port kind clock} {
  upvar budget budget
  if {[dict exists $budget $port kind]} {
    set old [dict get $budget $port kind]
    set old_clock [dict get $budget $port clock]
    if {$old ne $kind || $old_clock ne $clock} {
      error "pin $port is timed as $old against '$old_clock' and as $kind against '$clock'"
    }
  }
  dict set budget $port kind $kind
  dict set budget $port clock $clock
}

proc mode_budget {path} {
  set budget {}
  set periods {}
  set clock_ports {}
  set loads {}
  set records [read_constraints $path]

  foreach record $records {
    lassign $record command arguments
    set parsed [parse $command $arguments]
    set positional [dict get $parsed positional]
    switch $command {
      create_clock {
        set name [dict get $parsed -name]
        dict set periods $name [dict get $parsed -period]
        foreach port [ports_of [lindex $positional end]] {
          set_budget $port clock $name
          dict set clock_ports $port $name
        }
      }
      create_generated_clock {
        set master ""
        foreach port [ports_of [dict get $parsed -source]] {
          if {[dict exists $clock_ports $port]} {
            set master [dict get $clock_ports $port]
          }
        }
        set name [dict get $parsed -name]
        if {$master eq ""} {
          error "generated clock $name: no clock on its source"
        }
        if {[dict exists $parsed -divide_by]} {
          dict set periods $name [expr {[dict get $periods $master] * [dict get $parsed -divide_by]}]
        } elseif {[dict exists $parsed -multiply_by]} {
          dict set periods $name [expr {[dict get $periods $master] / [dict get $parsed -multiply_by]}]
        } else {
          error "generated clock $name: neither divided nor multiplied"
        }
        foreach port [ports_of [lindex $positional end]] {
          set_budget $port generated_clock $name
        }
      }
      set_input_delay -
      set_output_delay {
        set kind [expr {$command eq "set_input_delay" ? "input_delay" : "output_delay"}]
        lassign $positional value ports
        set clock [clocks_of [dict get $parsed -clock]]
        set edge [expr {[dict exists $parsed -clock_fall] ? "fall" : "rise"}]
        set sides {}
        foreach side {min max} {
          if {[dict exists $parsed -$side]} {
            lappend sides $side
          }
        }
        if {![llength $sides]} {
          set sides {min max}
        }
        if {[dict exists $parsed -rise] || [dict exists $parsed -fall]} {
          error "$command: a delay given for one data transition is not read by the pin list"
        }
        foreach port [ports_of $ports] {
          set_budget $port $kind $clock
          foreach side $sides {
            dict set budget $port delays $edge $side $value
          }
        }
      }
      set_max_delay -
      set_min_delay {
        set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
        set ports {}
        foreach key {-from -to} {
          if {[dict exists $parsed $key]} {
            lappend ports {*}[ports_of [dict get $parsed $key]]
          }
        }
        foreach port $ports {
          set_budget $port path_delay ""
          dict set budget $port delays none $side [lindex $positional end]
        }
      }
      set_false_path -
      set_multicycle_path {
        foreach key {-from -to -through} {
          if {![dict exists $parsed $key]} {
            continue
          }
          foreach port [ports_of [dict get $parsed $key]] {
            if {$command ne "set_false_path" || ![dict exists $parsed -hold] || [dict exists $parsed -setup]} {
              error "$command on pin $port is not read by the pin list"
            }
            dict set budget $port hold_cut 1
          }
        }
      }
      set_case_analysis {
        lassign $positional value ports
        foreach port [ports_of $ports] {
          dict set budget $port case $value
        }
      }
      set_load {
        lassign $positional value ports
        foreach port [ports_of $ports] {
          dict set loads $port $value
        }
      }
    }
  }

  # one window per pin: every edge that it is timed against must give the same delays
  set rows {}
  foreach port $::port_names {
    set row [dict create kind untimed clock "" edges "" period "" min "" max "" case "" load ""]
    if {[dict exists $loads $port]} {
      dict set row load [format %.4f [dict get $loads $port]]
    }
    if {[dict exists $budget $port case]} {
      dict set row case [dict get $budget $port case]
    }
    if {[dict exists $budget $port kind]} {
      set kind [dict get $budget $port kind]
      set clock [dict get $budget $port clock]
      dict set row kind $kind
      dict set row clock $clock
      if {$clock ne ""} {
        dict set row period [format %.4f [dict get $periods $clock]]
      }
      if {[dict exists $budget $port delays]} {
        set delays [dict get $budget $port delays]
        set window ""
        foreach edge [dict keys $delays] {
          set values [dict get $delays $edge]
          if {$window eq ""} {
            set window $values
          } elseif {$values ne $window} {
            error "pin $port: the $edge edge has another window ($values) than the first ($window)"
          }
        }
        if {$kind ne "path_delay"} {
          dict set row edges [lmap edge {rise fall} {expr {[dict exists $delays $edge] ? $edge : [continue]}}]
        }
        foreach side {min max} {
          if {[dict exists $window $side]} {
            dict set row $side [format %.4f [dict get $window $side]]
          }
        }
        if {$kind in {input_delay output_delay} && (![dict exists $window min] || ![dict exists $window max])} {
          error "pin $port: $kind has no [expr {[dict exists $window min] ? "max" : "min"}] value"
        }
      }
      if {$kind eq "path_delay" && [dict exists $budget $port hold_cut]} {
        dict set row kind max_delay
      }
    }
    dict set rows $port $row
  }
  return $rows
}

foreach mode $modes {
  set variable [string toupper $mode]_SDC
  if {![info exists ::env($variable)]} {
    error "set $variable to the $mode constraints"
  }
  set budgets($mode) [mode_budget $::env($variable)]
}

# pad and bond pad of each pin
# a pin's shapes lie on its bond pad, which abuts its pad cell; supply
# nets have one shape for each of their pads
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set connected ""
  if {$type ni {POWER GROUND}} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set connected [[$iterm getInst] getName]
      }
    }
    if {$connected eq ""} {
      error "pin $name has no pad"
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set touching {}
    foreach pad $pads {
      set cell [$pad getBBox]
      if {[$cell xMin] <= [$box xMax] && [$box xMin] <= [$cell xMax] &&
          [$cell yMin] <= [$box yMax] && [$box yMin] <= [$cell yMax]} {
        lappend touching $pad
      }
    }
    if {[llength $touching] != 1} {
      error "pin $name at [$box xMin] [$box yMin]: [llength $touching] pad cells abut its bond pad"
    }
    set pad [lindex $touching 0]
    if {$connected ne "" && [$pad getName] ne $connected} {
      error "pin $name lies beside [$pad getName], but its net reaches $connected"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set direction [string tolower [$bterm getIoType]]
    if {$type in {POWER GROUND}} {
      set direction [string tolower $type]
    }
    lappend rows [list $name $direction [[$pad getMaster] getName] [$pad getName] $edge \
                    [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] $type]
  }
}

# the table
# signal pins by name, then supply pads by net and place
set columns {pin direction pad_cell pad edge x_um y_um load_pf}
foreach mode $modes {
  foreach field {kind clock edges period_ns min_ns max_ns case} {
    lappend columns ${mode}_$field
  }
}
set file [open $::env(OUT) w]
puts $file [join $columns ,]
set count 0
set signals [lmap row $rows {expr {[lindex $row 7] in {POWER GROUND} ? [continue] : $row}}]
set supplies [lmap row $rows {expr {[lindex $row 7] in {POWER GROUND} ? $row : [continue]}}]
foreach row [concat [lsort -index 0 -dictionary $signals] [lsort -index 0 [lsort -index 6 -real [lsort -index 5 -real $supplies]]]] {
  lassign $row name direction cell pad edge x y type
  set fields [list $name $direction $cell $pad $edge $x $y]
  if {$type in {POWER GROUND}} {
    lappend fields {*}[lrepeat [expr {[llength $columns] - [llength $fields]}] ""]
  } else {
    set loads [lsort -unique [lmap mode $modes {dict get $budgets($mode) $name load}]]
    if {[llength $loads] != 1} {
      error "pin $name: the modes give it different loads ($loads)"
    }
    lappend fields [lindex $loads 0]
    foreach mode $modes {
      set budget [dict get $budgets($mode) $name]
      foreach field {kind clock edges period min max case} {
        lappend fields [dict get $budget $field]
      }
    }
  }
  puts $file [join $fields ,]
  incr count
}
close $file
puts "pin list: $count pads in $::env(OUT)"
