source [file dirname [info script]]/sta_common.tcl

set started [clock seconds]
set mode [setting MODE]
set corner [setting CORNER]
set out [setting STA_OUT]
set title "pin margins $mode $corner"
set report $out/pin_margins_${mode}_$corner.rpt
set figures_file $out/pin_margins_${mode}_$corner.tsv
file delete $figures_file
file mkdir $out
load_flat_chip $mode $corner
lassign [check_annotation $out/pin_margins_${mode}_${corner}_parasitics.txt] unannotated board_nets

# pin groups
# group, mode, ports, port count, kind of budget, clock of the budget, hold check
# the maximum delay of rst_n also ends at gate inputs whose fanout case
# analysis cuts (the scan bypass of each reset synchronizer), and those are
# kept, so its margin may be set by a pin that has no effect in func
set groups {
  adc_data*  func  {adc_data*}                    32 input_delay  {adc_clk[0-3]} yes
  dac_data*  func  {dac_data*}                    32 output_delay {dac_clk[0-3]} yes
  host_rx*   func  {host_rx_frame host_rxd[*]}     3 input_delay  host_clk       yes
  host_tx*   func  {host_tx_frame host_txd[*]}     3 output_delay host_clk       yes
  rst_n      func  {rst_n}                         1 max_delay    {}             no
  scan_in*   shift {scan_in[*]}                    4 input_delay  core_clk       yes
  scan_out*  shift {scan_out[*]}                   4 output_delay core_clk       yes
}

set budget_names {input_delay "an input delay" output_delay "an output delay" max_delay "a maximum delay"}

# the first slack query propagates the arrivals that are read below
worst_slack -max
worst_slack -min

proc end_clock {end side} {
  set clock [get_property $end $side]
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_name $clock]
}

# worst path end of one port and side, checked against its budget
proc port_end {port direction side kind clock_pattern} {
  set name [get_full_name $port]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set clock [end_clock $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
  switch -- $kind {
    input_delay {
      set matched [expr {$clock ne "" && [regexp "^(?:$clock_pattern)\$" $clock]}]
    }
    output_delay {
      set matched [expr {[$end is_output_delay] && [regexp "^(?:$clock_pattern)\$" $clock]}]
    }
    max_delay {
      set matched [$end is_path_delay]
    }
  }
  if {!$matched} {
    fail "$::title: the worst $side path [expr {$direction eq "input" ? "from" : "to"}] $name is not\
      [dict get $::budget_names $kind] check[expr {$clock_pattern ne "" ? " on $clock_pattern" : ""}] (clock \"$clock\")"
  }
  return $end
}

set rows {}
set details {}
foreach {group group_mode patterns count kind clock_pattern hold_checked} $groups {
  if {$group_mode ne $mode} {
    continue
  }
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] != $count} {
    fail "$title: $group matches [llength $ports] ports, not $count"
  }
  set worst {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ne [expr {$kind eq "output_delay" ? "output" : "input"}]} {
      fail "$title: $name of $group is an $direction port"
    }
    set line [format "%-10s %-16s" $group $name]
    foreach side {max min} {
      set end [port_end $port $direction $side $kind $clock_pattern]
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      if {$side eq "min" && $hold_checked eq "no"} {
        if {$end ne ""} {
          fail "$title: $name has a hold check, which its budget does not give"
        }
        append line "  hold none"
        continue
      }
      if {$end eq ""} {
        fail "$title: no timed $label path [expr {$direction eq "input" ? "from" : "to"}] $name, which has\
          [dict get $budget_names $kind] budget"
      }
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        fail "$title: no $label slack at $name"
      }
      set start_name [get_full_name [get_property $end startpoint]]
      set end_name [get_full_name [get_property $end endpoint]]
      append line [format "  %s %8.3f %s -> %s" $label $slack $start_name $end_name]
      if {![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack $start_name $end_name]
      }
    }
    lappend details $line
  }
  lassign [dict get $worst max] setup setup_start setup_end
  if {$hold_checked eq "yes"} {
    lassign [dict get $worst min] hold hold_start hold_end
    set hold [format %.4f $hold]
  } else {
    lassign {none none none} hold hold_start hold_end
  }
  lappend rows [list $group $mode $corner [format %.4f $setup] $hold $setup_start $setup_end $hold_start $hold_end]
}
if {![llength $rows]} {
  fail "$title: no pin group is timed in mode $mode"
}

# figures for the table
set file [open $figures_file w]
puts $file "# mode $mode; corner $corner; chip $::env(CHIP_NETLIST); partition $::env(CHANNEL_NETLIST);\
  constraints $::env(CHIP_SDC)"
foreach row $rows {
  puts $file [join $row \t]
}
close $file

sta::redirect_file_begin $report
puts "Worst setup and hold slack at the pins of tfb_chip, flat, mode $mode, corner $corner"
puts "chip netlist   $::env(CHIP_NETLIST)"
puts "partition      $::env(CHANNEL_NETLIST)"
puts "chip SPEF      $::env(CHIP_SPEF)"
puts "partition SPEF $::env(CHANNEL_SPEF)"
puts "constraints    $::env(CHIP_SDC) (MODE $mode)"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
puts ""
puts "slack in ns, worst path of each port"
puts [join $details \n]
puts ""
foreach {group group_mode patterns count kind clock_pattern hold_checked} $groups {
  if {$group_mode ne $mode} {
    continue
  }
  set through [expr {$kind eq "output_delay" ? "-to" : "-from"}]
  puts "$group setup"
  report_checks $through [get_ports $patterns] -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
  if {$hold_checked eq "yes"} {
    puts "$group hold"
    report_checks $through [get_ports $patterns] -path_delay min -group_path_count 1 -fields {slew cap} -digits 3
  }
}
sta::redirect_file_end

puts "measured [llength $rows] pin groups in $mode at $corner into $figures_file in [expr {[clock seconds] - $started}] s"
