proc time_ns {value} {
  return [expr {$value * [sta::unit_scale time] * 1e9}]
}

proc text_ns {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.4f $value]
}

proc pin_slack {pin side} {
  return [time_ns [get_property $pin slack_$side]]
}

proc pin_edges {pin roles} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        lappend found $edge
      }
    }
    $edges finish
  }
  return $found
}

proc is_latch_data {pin} {
  return [expr {[llength [pin_edges $pin {{Latch D to Q}}]] > 0}]
}

proc sink_kind {pin} {
  if {[$pin is_hierarchical]} {
    return partition
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[llength [pin_edges $pin {{Latch En to Q}}]]} {
    return latch
  } elseif {[string match sg13g2_* $cell]} {
    return flop
  } elseif {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  return partition
}

proc write_table {path header rows} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

# latch borrowing
# the timer reports zero setup slack at a latch that borrows, and a latch
# that does not borrow yet can still borrow, so the borrow limit and the time
# borrowed are read from the latch's report
proc latch_borrowing {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {- -}
  }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^max time borrow\s+(-?[0-9.]+)\s*$} $text -> limit] ||
      ![regexp -line {^actual time borrow\s+(-?[0-9.]+)\s*$} $text -> borrowed]} {
    error "no time borrowing lines in the report to [get_full_name $pin]"
  }
  return [list [time_ns $borrowed] [time_ns $limit]]
}

# endpoints
# {endpoint setup hold borrowed limit}, in ns; borrowed and limit only at latches
proc endpoint_rows {} {
  set rows {}
  foreach pin [sta::endpoints] {
    set borrowing {- -}
    if {[is_latch_data $pin]} {
      set borrowing [latch_borrowing $pin]
    }
    lappend rows [list [get_full_name $pin] [pin_slack $pin max] [pin_slack $pin min] {*}$borrowing]
  }
  if {![llength $rows]} {
    error "the timer has no endpoints"
  }
  return [lsort -index 0 $rows]
}

# the setup a latch input has beyond its reported slack: what is left of its
# borrow limit, and no more than the slack of the paths that its output
# carries on
proc latch_margins {endpoints} {
  set margins {}
  foreach row $endpoints {
    lassign $row name setup hold borrowed limit
    if {$limit eq "-"} {
      continue
    }
    set output_slack Inf
    foreach edge [pin_edges [get_pins $name] {{Latch D to Q}}] {
      set output_slack [expr {min($output_slack, [pin_slack [[$edge to] pin] max])}]
    }
    dict set margins $name [expr {max(0.0, min($limit - $borrowed, $output_slack))}]
  }
  return $margins
}

proc data_setup {pin margins} {
  set name [get_full_name $pin]
  set slack [pin_slack $pin max]
  if {[dict exists $margins $name]} {
    set slack [expr {$slack + [dict get $margins $name]}]
  }
  return $slack
}

# the instances that start a path into a latch input
proc latch_feeders {margins} {
  set feeders {}
  foreach latch [dict keys $margins] {
    foreach end [find_timing_paths -to [get_pins $latch] -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      if {$start ne "" && ![$start is_top_level_port]} {
        dict set feeders [get_full_name [get_cells -of_objects $start]] 1
      }
    }
  }
  return $feeders
}

# launch side of a latch's feeder
# its worst path may end at the latch, so its ends are walked in slack order,
# each latch end taken with its margin, up to the first other end
proc launch_setup {clock_pin margins} {
  set worst Inf
  set ends [find_timing_paths -from $clock_pin -path_delay max -sort_by_slack \
              -group_path_count [expr {[dict size $margins] + 2}] -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [time_ns [get_property $end slack]]
    if {[dict exists $margins $name]} {
      set worst [expr {min($worst, $slack + [dict get $margins $name])}]
    } else {
      set worst [expr {min($worst, $slack)}]
      break
    }
  }
  return $worst
}

# registers
# {clock pin, kind, capture setup, capture hold, launch setup, launch hold}:
# the worst slack of the checks at the register's own pins and of the paths
# that it starts, in ns. A partition's clock pin over the flat netlist takes
# the worst of every register inside it.
proc register_rows {endpoints} {
  set margins [latch_margins $endpoints]
  set feeders [latch_feeders $margins]
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set capture_setup Inf
    set capture_hold Inf
    foreach edge [pin_edges $pin {setup recovery}] {
      set capture_setup [expr {min($capture_setup, [data_setup [[$edge to] pin] $margins])}]
    }
    foreach edge [pin_edges $pin {hold removal}] {
      set capture_hold [expr {min($capture_hold, [pin_slack [[$edge to] pin] min])}]
    }
    set launch_setup Inf
    set launch_hold Inf
    foreach edge [pin_edges $pin {{Reg Clk to Q} {Latch En to Q}}] {
      set output [[$edge to] pin]
      set launch_setup [expr {min($launch_setup, [pin_slack $output max])}]
      set launch_hold [expr {min($launch_hold, [pin_slack $output min])}]
    }
    if {[dict exists $feeders [get_full_name [get_cells -of_objects $pin]]]} {
      set launch_setup [launch_setup $pin $margins]
    }
    lappend rows [list [get_full_name $pin] [sink_kind $pin] $capture_setup $capture_hold $launch_setup $launch_hold]
  }
  foreach partition [partition_clock_pins] {
    set prefix [get_full_name [get_cells -of_objects $partition]]/
    set worst {Inf Inf Inf Inf}
    foreach row $rows {
      if {[string first $prefix [lindex $row 0]] == 0} {
        set worst [lmap a $worst b [lrange $row 2 5] {expr {min($a, $b)}}]
      }
    }
    lappend rows [list [get_full_name $partition] partition {*}$worst]
  }
  return [lsort -index 0 $rows]
}

# clock arrivals
# {{rise|fall} {min|max}} -> seconds from the clock's source edge, at one pin
proc clock_pin_arrivals {pin clock_name} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark] || $clock ne $clock_name} {
            continue
          }
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
          set key [list $transition $side]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

proc clocking_transition {pin} {
  set edges [pin_edges $pin {{Reg Clk to Q} {Latch En to Q}}]
  if {![llength $edges]} {
    set edges [pin_edges $pin {setup hold}]
  }
  if {![llength $edges]} {
    return ""
  }
  return [[lindex [[lindex $edges 0] timing_arcs] 0] from_edge_name]
}

# the clock pins of the partitions in a flat netlist, as hierarchical pins
proc partition_clock_pins {} {
  set pins {}
  foreach instance [get_cells -quiet -filter is_hierarchical==1 *] {
    foreach pin [get_pins -quiet -of_objects $instance -filter direction==input] {
      if {[llength [inner_clock_loads $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc inner_clock_loads {pin} {
  set prefix [get_full_name [get_cells -of_objects $pin]]/
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [string first $prefix [get_full_name $other]] == 0 &&
        [sta::is_clock $other]} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

# {sink kind edge late early}, in ns from the clock's source edge, for every
# register clock pin that the clock reaches on the edge that clocks it, and
# for each partition clock pin of a flat netlist (its earliest load inside)
proc arrival_rows {clock_name} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set transition [clocking_transition $pin]
    if {$transition eq ""} {
      error "no clock-to-output arc or check from [get_full_name $pin]"
    }
    set arrivals [clock_pin_arrivals $pin $clock_name]
    if {![dict exists $arrivals [list $transition max]] || ![dict exists $arrivals [list $transition min]]} {
      continue
    }
    lappend rows [list [get_full_name $pin] [sink_kind $pin] $transition \
                    [expr {[dict get $arrivals [list $transition max]] * 1e9}] \
                    [expr {[dict get $arrivals [list $transition min]] * 1e9}]]
  }
  foreach pin [partition_clock_pins] {
    set best {}
    foreach load [inner_clock_loads $pin] {
      set arrivals [clock_pin_arrivals $load $clock_name]
      if {![dict exists $arrivals {rise max}] || ![dict exists $arrivals {rise min}]} {
        continue
      }
      set late [expr {[dict get $arrivals {rise max}] * 1e9}]
      if {![llength $best] || $late < [lindex $best 0]} {
        set best [list $late [expr {[dict get $arrivals {rise min}] * 1e9}]]
      }
    }
    if {[llength $best]} {
      lappend rows [list [get_full_name $pin] partition rise {*}$best]
    }
  }
  if {![llength $rows]} {
    error "$clock_name reaches no register"
  }
  return [lsort -index 0 $rows]
}

# the three tables of one session, each file named with the suffix (mode,
# corner and library)
proc write_budget_tables {folder suffix clock_name} {
  # the first slack query propagates the arrivals that are read below
  worst_slack -max
  worst_slack -min
  set endpoints [endpoint_rows]
  set registers [register_rows $endpoints]
  set arrivals [arrival_rows $clock_name]
  write_table $folder/endpoints_$suffix.tsv {endpoint setup_ns hold_ns borrowed_ns borrow_limit_ns} \
    [lmap row $endpoints {list [lindex $row 0] {*}[lmap value [lrange $row 1 end] {text_ns $value}]}]
  write_table $folder/registers_$suffix.tsv \
    {clock_pin kind capture_setup_ns capture_hold_ns launch_setup_ns launch_hold_ns} \
    [lmap row $registers {list {*}[lrange $row 0 1] {*}[lmap value [lrange $row 2 end] {text_ns $value}]}]
  write_table $folder/arrivals_$suffix.tsv {sink kind edge late_ns early_ns} \
    [lmap row $arrivals {list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] {text_ns $value}]}]
  return [list $endpoints $registers $arrivals]
}
