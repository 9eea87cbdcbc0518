source [file dirname [info script]]/sta_common.tcl

set corner [setting CORNER]
set out [setting STA_OUT]
set title "latency delays $corner"
set report $out/latency_pins_$corner.rpt
set figures_file $out/latency_pins_$corner.tsv
file delete $figures_file
file mkdir $out
load_flat_chip func $corner
lassign [check_annotation $out/latency_pins_${corner}_parasitics.txt] unannotated board_nets

# the first slack query propagates the arrivals that are read below
worst_slack -max
worst_slack -min

proc lane_registers {pattern count} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != $count} {
    fail "$::title: [llength $found] registers match $pattern, not $count"
  }
  return $found
}

proc bit_index {cell} {
  if {![regexp {\[(\d+)\][^\[]*$} [get_full_name $cell] -> bit]} {
    fail "$::title: no bit index in [get_full_name $cell]"
  }
  return $bit
}

proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $pins] != 1} {
    fail "$::title: [get_full_name $cell] has [llength $pins] clock pins"
  }
  return $pins
}

# clock arrival at a pin on the named edge of the clock, in ns from that
# edge at the clock's input pad, where the board's edge is taken; a dac
# clock counts from the core_clk rising edge that moves it
proc clock_delay {pin clock edge side} {
  set transition $edge
  if {[get_property $pin is_register_clock]} {
    set transition [active_transition $pin]
  }
  set arrivals [clock_arrivals $pin]
  if {![dict exists $arrivals $clock [list $transition $side]]} {
    fail "$::title: no $side arrival of $clock at [get_full_name $pin]"
  }
  lassign [dict get $arrivals $clock [list $transition $side]] time source
  if {$source ne $edge} {
    fail "$::title: [get_full_name $pin] is reached from the $source edge of $clock, not the $edge edge"
  }
  set reference [reference_arrival $clock $edge $side]
  return [expr {($time - $reference) * 1e9}]
}

proc reference_arrival {clock edge side} {
  if {[string match dac_clk* $clock]} {
    set clock core_clk
    set edge rise
  }
  set arrivals [clock_arrivals [pad_pin $clock]]
  if {![dict exists $arrivals $clock [list $edge $side]]} {
    fail "$::title: no $side arrival of $clock at its input pad"
  }
  return [lindex [dict get $arrivals $clock [list $edge $side]] 0]
}

# {rise|fall min|max} -> ns from the launching edge of a clock to the pin,
# for data launched by that edge
proc launched_arrivals {pin clock_name edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {\((clock|genclk)} $tag] || ![regexp {(\S+) ([v^]) clk_src} $tag -> clock mark] ||
            $clock ne $clock_name || $mark ne [dict get {rise ^ fall v} $edge]} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set key [list $transition $side]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  if {[dict size $found] != 4} {
    fail "$::title: the $edge edge of $clock_name launches no data to [get_full_name $pin]"
  }
  return $found
}

# data arrival at a pin from the launching clock's input pad, early and late
proc data_delays {pin clock edge} {
  set data [launched_arrivals $pin $clock $edge]
  set early [expr {min([dict get $data {rise min}], [dict get $data {fall min}]) -
                   [reference_arrival $clock $edge min] * 1e9}]
  set late [expr {max([dict get $data {rise max}], [dict get $data {fall max}]) -
                  [reference_arrival $clock $edge max] * 1e9}]
  return [list $early $late]
}

# the pad cell's own pin on a port
proc pad_pin {port_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port_name]] {
    if {[get_property $pin lib_pin_name] eq "pad" &&
        [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return $pin
    }
  }
  fail "$::title: no pad cell on $port_name"
}

# ns from the pad pin of a data port to a register's data pin, early and late
proc pad_delays {pin pad} {
  set pad_name [get_full_name $pad]
  set delays {}
  foreach side {min max} {
    set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 2 -endpoint_path_count 2]
    if {![llength $ends]} {
      fail "$::title: no $side path to [get_full_name $pin]"
    }
    foreach end $ends {
      set points [get_property $end points]
      set start ""
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pad_name} {
          set start [get_property $point arrival]
        }
      }
      if {$start eq ""} {
        fail "$::title: the path to [get_full_name $pin] does not pass $pad_name"
      }
      lappend delays [expr {[get_property [lindex $points end] arrival] - $start}]
    }
  }
  return [span $delays]
}

# setup and hold of a register's data pin, the largest over its arcs, in ns
proc check_times {cell data_name} {
  set clock [clock_pin $cell]
  set data [get_pins -quiet [get_full_name $cell]/$data_name]
  if {$data eq ""} {
    fail "$::title: [get_full_name $cell] has no pin $data_name"
  }
  set target [lindex [$data vertices] 0]
  set times {}
  set edges [[lindex [$clock vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {[$edge to] ne $target || $role ni {setup hold}} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delay_strings $arc 0 4] {
        foreach part [split $value :] {
          if {![string is double -strict $part]} {
            fail "$::title: unparsed $role time '$value' at [get_full_name $data]"
          }
          if {![dict exists $times $role] || $part > [dict get $times $role]} {
            dict set times $role $part
          }
        }
      }
    }
  }
  $edges finish
  if {[dict size $times] != 2} {
    fail "$::title: no setup and hold check at [get_full_name $data]"
  }
  return [list [dict get $times setup] [dict get $times hold]]
}

proc worst_slack_at {pins side} {
  set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$::title: no [expr {$side eq "max" ? "setup" : "hold"}] check at [get_full_name [lindex $pins 0]]"
  }
  return [expr {[get_property [lindex $ends 0] slack]}]
}

proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set rows {}
set details {}
foreach lane {0 1 2 3} {
  set clock adc_clk$lane

  # adc capture
  # these flops decide which byte a word holds, not when it moves on, so
  # their delays are kept for the record and do not add to the latency
  set capture {}
  set capture_pins {}
  set data {}
  foreach group {capture_low capture_high} edge {rise fall} {
    set clocks {}
    foreach flop [lane_registers u_rx_lane$lane/$group* 8] {
      set pin [get_pins [get_full_name $flop]/D]
      lappend capture_pins $pin
      set clock_early [clock_delay [clock_pin $flop] $clock $edge min]
      set clock_late [clock_delay [clock_pin $flop] $clock $edge max]
      lassign [pad_delays $pin [pad_pin "adc_data$lane\[[bit_index $flop]\]"]] data_early data_late
      lappend clocks $clock_early $clock_late
      lappend data $data_early $data_late
      lappend details [format "capture %d %-40s clock %7.3f/%7.3f data %7.3f/%7.3f" $lane [get_full_name $flop] \
                         $clock_early $clock_late $data_early $data_late]
    }
    lappend capture {*}[span $clocks]
  }
  lappend capture {*}[span $data] [worst_slack_at $capture_pins max] [worst_slack_at $capture_pins min]
  lappend rows [concat capture $lane $capture]

  # write pointer into core_clk
  # the word is seen in the core domain when its gray pointer bit reaches
  # the first synchronizer stage ahead of a core_clk edge, so the crossing
  # counts from the adc_clkN pin to that stage's data pin, plus its setup,
  # less the core_clk insertion at that stage
  foreach flop [lane_registers u_rx_lane$lane/u_pointer_sync/stage1* 4] {
    set bit [bit_index $flop]
    set ends [find_timing_paths -path_delay max -to [get_pins [get_full_name $flop]/D] -group_path_count 1]
    if {![llength $ends]} {
      fail "$title: no path to [get_full_name $flop]/D"
    }
    set start [get_property [lindex $ends 0] startpoint]
    set pointer [get_cells -of_objects $start]
    if {![string match u_rx_lane$lane/write_pointer* [get_full_name $pointer]] ||
        ![dict exists $registers [get_full_name $pointer]]} {
      fail "$title: [get_full_name $flop] is fed from [get_full_name $start], not a write pointer flop"
    }
    set pointer_clock [list [clock_delay [clock_pin $pointer] $clock rise min] \
                         [clock_delay [clock_pin $pointer] $clock rise max]]
    lassign [data_delays [get_pins [get_full_name $flop]/D] $clock rise] arrival_early arrival_late
    set sync_early [clock_delay [clock_pin $flop] core_clk rise min]
    set sync_late [clock_delay [clock_pin $flop] core_clk rise max]
    lassign [check_times $flop D] setup hold
    set shift_early [expr {$arrival_early - $hold - $sync_late}]
    set shift_late [expr {$arrival_late + $setup - $sync_early}]
    lappend rows [list crossing $lane $bit {*}$pointer_clock $arrival_early $arrival_late $sync_early $sync_late \
                    $setup $hold $shift_early $shift_late]
    lappend details [format "crossing %d bit %d pointer clock %7.3f/%7.3f sync data %7.3f/%7.3f sync clock %7.3f/%7.3f setup %6.3f hold %6.3f shift %7.3f/%7.3f" \
                       $lane $bit {*}$pointer_clock $arrival_early $arrival_late $sync_early $sync_late $setup $hold \
                       $shift_early $shift_late]
  }

  # dac launch
  # the latency ends on the dac_clkN fall at the pin, which comes from the
  # toggle flop; the data flops only have to meet the window around it
  set toggle [lane_registers u_tx_lane$lane/dac_clk* 1]
  set toggle_clock [list [clock_delay [clock_pin $toggle] core_clk rise min] \
                      [clock_delay [clock_pin $toggle] core_clk rise max]]
  set dac_port [get_ports -quiet dac_clk$lane]
  if {$dac_port eq ""} {
    fail "$title: no port dac_clk$lane"
  }
  set dac_clock [list [clock_delay [sta::get_port_pin $dac_port] dac_clk$lane fall min] \
                   [clock_delay [sta::get_port_pin $dac_port] dac_clk$lane fall max]]
  set launch_clocks {}
  foreach flop [lane_registers u_tx_lane$lane/dac_data* 8] {
    foreach side {min max} {
      lappend launch_clocks [clock_delay [clock_pin $flop] core_clk rise $side]
    }
  }
  set data {}
  set data_pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [get_ports -quiet "dac_data$lane\[$bit\]"]
    if {$port eq ""} {
      fail "$title: no port dac_data$lane\[$bit\]"
    }
    lappend data_pins $port
    lappend data {*}[data_delays [sta::get_port_pin $port] core_clk rise]
  }
  lappend rows [list launch $lane {*}$toggle_clock {*}$dac_clock {*}[span $launch_clocks] {*}[span $data] \
                  [worst_slack_at $data_pins max] [worst_slack_at $data_pins min]]
  lappend details [format "launch %d toggle clock %7.3f/%7.3f dac_clk%d fall at the pin %7.3f/%7.3f data clocks %7.3f to %7.3f data at the pins %7.3f to %7.3f" \
                     $lane {*}$toggle_clock $lane {*}$dac_clock {*}[span $launch_clocks] {*}[span $data]]
}

# figures for the table
set file [open $figures_file w]
puts $file "# corner $corner; chip $::env(CHIP_NETLIST); partition $::env(CHANNEL_NETLIST)"
puts $file "# capture: lane, rising-edge clock early late, falling-edge clock early late, data early late, setup slack, hold slack"
puts $file "# crossing: lane, bit, pointer clock early late, sync data early late, sync clock early late, setup, hold, shift early late"
puts $file "# launch: lane, toggle clock early late, dac_clk fall early late, data clocks least most, data least most, setup slack, hold slack"
foreach row $rows {
  set fields [list $corner]
  foreach value $row {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.4f $value]
    }
    lappend fields $value
  }
  puts $file [join $fields \t]
}
close $file

sta::redirect_file_begin $report
puts "delays of the latency at the pins, mode func, corner $corner"
puts "chip netlist $::env(CHIP_NETLIST), partition netlist $::env(CHANNEL_NETLIST)"
puts "chip SPEF $::env(CHIP_SPEF), partition SPEF $::env(CHANNEL_SPEF)"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
puts "times in ns, early/late, from the clock's edge at its input pad"
puts [join $details \n]
puts ""
foreach lane {0 1 2 3} {
  report_checks -path_delay max -to [get_pins u_rx_lane$lane/u_pointer_sync/stage1*/D] -group_path_count 1 \
    -format full_clock_expanded -digits 3
  report_checks -path_delay max -to [get_ports dac_data$lane*] -group_path_count 1 -format full_clock_expanded -digits 3
}
sta::redirect_file_end
puts "measured the latency delays of 4 lanes at $corner into $figures_file"
