source [file dirname [info script]]/sta_common.tcl

set corner [setting CORNER]
set out [setting STA_OUT]
set title "lane timing $corner"
set report $out/lanes_$corner.rpt
set figures_file $out/lanes_$corner.tsv
file delete $figures_file
file mkdir $out
load_flat_chip func $corner
lassign [check_annotation $out/lanes_${corner}_parasitics.txt] unannotated board_nets

# the first slack query propagates the arrivals that are read below
worst_slack -max
worst_slack -min

proc worst_end {pin side} {
  set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$::title: no [expr {$side eq "max" ? "setup" : "hold"}] check at [get_full_name $pin]"
  }
  return [lindex $ends 0]
}

# the input pad's own pin on a port, where the times at the pins are taken
proc pad_pin {port_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port_name]] {
    if {[get_property $pin lib_pin_name] eq "pad" &&
        [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return $pin
    }
  }
  fail "$::title: no pad cell on $port_name"
}

# {{rise|fall} {min|max}} -> ns from the pad pin to the pin, for each
# transition at the pin
proc pad_delays {pin pad} {
  set pad_name [get_full_name $pad]
  set delays {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -path_delay $side -${transition}_to $pin -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "$::title: no $side path to a $transition at [get_full_name $pin]"
      }
      set points [get_property [lindex $ends 0] points]
      set start ""
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pad_name} {
          set start [get_property $point arrival]
        }
      }
      if {$start eq ""} {
        fail "$::title: the path to [get_full_name $pin] does not pass $pad_name"
      }
      dict set delays [list $transition $side] [expr {[get_property [lindex $points end] arrival] - $start}]
    }
  }
  return $delays
}

# {rise|fall min|max} -> ns from the launching edge of a clock to the pin,
# for data launched by that clock
proc launched_arrivals {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp {\((clock|genclk)} $tag] || ![regexp {(\S+) ([v^]) clk_src} $tag -> clock mark] ||
            $clock ne $clock_name} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
        set key [list $transition $side]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  return $found
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set rows {}
set details {}
foreach lane {0 1 2 3} {

  # adc capture
  # the low byte is taken on the rising edge of adc_clkN and the high byte on
  # the falling edge; a point's position is its data delay from the data pad
  # less its clock delay from the clock pad, late against late, early against early
  set clock adc_clk$lane
  set pad_times [clock_arrivals [pad_pin $clock]]
  if {![dict exists $pad_times $clock]} {
    fail "$title: $clock does not reach its pad"
  }
  set points {}
  foreach group {capture_low capture_high} edge {rise fall} {
    set flops {}
    foreach cell [get_cells -quiet u_rx_lane$lane/$group*] {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend flops $cell
      }
    }
    if {[llength $flops] != 8} {
      fail "$title: u_rx_lane$lane holds [llength $flops] $group flops, not 8"
    }
    foreach flop $flops {
      set name [get_full_name $flop]
      set data [get_pins -quiet $name/D]
      set clock_pin [get_pins -quiet -of_objects $flop -filter "is_register_clock==1"]
      if {$data eq "" || [llength $clock_pin] != 1} {
        fail "$title: $name has no D or clock pin"
      }
      if {![regexp {\[(\d)\]} [string range $name [string length "u_rx_lane$lane/$group"] end] -> bit]} {
        fail "$title: no bit index in $name"
      }
      set delays [pad_delays $data [pad_pin "adc_data$lane\[$bit\]"]]
      set transition [active_transition $clock_pin]
      set arrivals [clock_arrivals $clock_pin]
      foreach side {max min} {
        if {![dict exists $arrivals $clock [list $transition $side]]} {
          fail "$title: $clock does not reach [get_full_name $clock_pin]"
        }
        lassign [dict get $arrivals $clock [list $transition $side]] time source
        if {$source ne $edge} {
          fail "$title: $name is clocked by the $source edge of $clock, not the $edge edge"
        }
        set clock_delay($side) [expr {($time - [lindex [dict get $pad_times $clock [list $edge $side]] 0]) * 1e9}]
      }
      set data_late [expr {max([dict get $delays {rise max}], [dict get $delays {fall max}])}]
      set data_early [expr {min([dict get $delays {rise min}], [dict get $delays {fall min}])}]
      set late [expr {$data_late - $clock_delay(max)}]
      set early [expr {$data_early - $clock_delay(min)}]
      set setup [get_property [worst_end $data max] slack]
      set hold [get_property [worst_end $data min] slack]
      lappend points [list $name $late $early $setup $hold]
      lappend details [format "adc %d %-44s clock %7.3f/%7.3f data %7.3f/%7.3f position %7.3f/%7.3f setup %7.3f hold %7.3f" \
                         $lane $name $clock_delay(min) $clock_delay(max) $data_early $data_late $early $late $setup $hold]
    }
  }
  set spreads {}
  foreach index {1 2} {
    set ranked [lsort -real -index $index $points]
    lappend spreads [list [expr {[lindex $ranked end $index] - [lindex $ranked 0 $index]}] \
                       [lindex $ranked 0 0] [lindex $ranked end 0]]
  }
  lassign [lindex [lsort -real -index 0 $spreads] end] spread first last
  set setup_point [lindex [lsort -real -index 3 $points] 0]
  set hold_point [lindex [lsort -real -index 4 $points] 0]
  lappend rows [list adc $lane [lindex $setup_point 3] [lindex $hold_point 4] $spread \
                  [lindex $spreads 0 0] [lindex $spreads 1 0] $first $last \
                  [lindex $setup_point 0] [lindex $hold_point 0]]

  # dac launch
  # each data pin against dac_clkN at the pins, both counted from the
  # core_clk edge that launches them; the window margin is the timer's slack
  # against the output delays
  set clock dac_clk$lane
  set clock_port [get_ports -quiet $clock]
  if {$clock_port eq ""} {
    fail "$title: no port $clock"
  }
  set arrivals [clock_arrivals [sta::get_port_pin $clock_port]]
  if {![dict exists $arrivals $clock]} {
    fail "$title: no arrival of $clock at its port"
  }
  set clock_times [dict get $arrivals $clock]
  if {[dict size $clock_times] != 4} {
    fail "$title: $clock reaches its port on [dict size $clock_times] of four edges and sides"
  }
  set skews {}
  set margins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set name "dac_data$lane\[$bit\]"
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "$title: no port $name"
    }
    set pin [sta::get_port_pin $port]
    set data [launched_arrivals $pin core_clk]
    if {[dict size $data] != 4} {
      fail "$title: core_clk launches no data to $name"
    }
    set data_late [expr {max([dict get $data {rise max}], [dict get $data {fall max}])}]
    set data_early [expr {min([dict get $data {rise min}], [dict get $data {fall min}])}]
    foreach edge {rise fall} {
      set clock_late [expr {[lindex [dict get $clock_times [list $edge max]] 0] * 1e9}]
      set clock_early [expr {[lindex [dict get $clock_times [list $edge min]] 0] * 1e9}]
      lappend skews [list $name $edge [expr {$data_late - $clock_late}] [expr {$data_early - $clock_early}]]
      lappend details [format "dac %d %-14s %s edge clock %7.3f/%7.3f data %7.3f/%7.3f skew %7.3f/%7.3f" \
                         $lane $name $edge $clock_early $clock_late $data_early $data_late \
                         [expr {$data_early - $clock_early}] [expr {$data_late - $clock_late}]]
    }
    set margin [list $name]
    foreach side {max min} {
      set end [worst_end $pin $side]
      if {[get_name [$end target_clk]] ne $clock} {
        fail "$title: $name is not checked against $clock"
      }
      lappend margin [get_property $end slack]
    }
    lappend margins $margin
  }
  set skew_high [tcl::mathfunc::max {*}[lmap skew $skews {lindex $skew 2}]]
  set skew_low [tcl::mathfunc::min {*}[lmap skew $skews {lindex $skew 3}]]
  set setup_pin [lindex [lsort -real -index 1 $margins] 0]
  set hold_pin [lindex [lsort -real -index 2 $margins] 0]
  lappend rows [list dac $lane [lindex $setup_pin 1] [lindex $hold_pin 2] $skew_low $skew_high \
                  [lindex $setup_pin 0] [lindex $hold_pin 0]]
}

# figures for the table
set file [open $figures_file w]
puts $file "# corner $corner; chip $::env(CHIP_NETLIST); partition $::env(CHANNEL_NETLIST)"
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
puts "ADC capture and DAC launch at the pins, mode func, corner $corner"
puts "chip netlist $::env(CHIP_NETLIST), partition netlist $::env(CHANNEL_NETLIST)"
puts "chip SPEF $::env(CHIP_SPEF), partition SPEF $::env(CHANNEL_SPEF)"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
puts "times in ns, early/late; adc clock and data from the ports, dac clock and data from the launching core_clk edge"
puts [join $details \n]
puts ""
foreach lane {0 1 2 3} {
  report_checks -path_delay max -to [get_pins u_rx_lane$lane/capture_*/D] -group_path_count 1 -digits 3
  report_checks -path_delay min -to [get_pins u_rx_lane$lane/capture_*/D] -group_path_count 1 -digits 3
  report_checks -path_delay max -to [get_ports dac_data$lane*] -group_path_count 1 -digits 3
  report_checks -path_delay min -to [get_ports dac_data$lane*] -group_path_count 1 -digits 3
}
sta::redirect_file_end
puts "measured 4 ADC and 4 DAC lanes at $corner into $figures_file"
