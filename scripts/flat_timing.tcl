source [file dirname [info script]]/sta_common.tcl

set mode [setting MODE]
set corner [setting CORNER]
set out [setting STA_OUT]
set title "flat timing $mode $corner"
set report $out/flat_timing_${mode}_$corner.rpt
file mkdir $out
load_flat_chip $mode $corner
lassign [check_annotation $out/flat_timing_${mode}_${corner}_parasitics.txt] unannotated board_nets

# untimed logic
# ports without a delay and top-level endpoints are the chip's own matter
# and are only listed; an unclocked register or an unconstrained endpoint
# inside a partition is logic that this run did not time
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set untimed {}
set heading ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![regexp {unclocked|unconstrained endpoint|loop|generated clock|missing set_(input|output)_delay} $heading]} {
      fail "$title: unparsed check_setup line: $line"
    }
  } elseif {[regexp {^\s+(\S.*)$} $line -> item]} {
    if {$heading eq ""} {
      fail "$title: unparsed check_setup line: $line"
    }
    if {[regexp {missing set_} $heading] || ([regexp {unconstrained endpoint} $heading] && ![regexp {^u_ch\d/} $item])} {
      continue
    }
    lappend untimed "$heading: $item"
  } elseif {[string trim $line] ne ""} {
    fail "$title: unparsed check_setup line: $line"
  }
}

# slack
set figures {}
foreach side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "$title: no $side slack from the timer"
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$title: no $side paths were found"
  }
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  dict set figures $side [list $worst $total $count $endpoint]
}

# worst endpoint of each level
set level_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_ch\d)/} $name -> level
  dict lappend level_pins $level $pin
}
set levels {}
foreach level [concat top $partitions] {
  if {![dict exists $level_pins $level]} {
    fail "$title: no register inside $level"
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to [dict get $level_pins $level] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      dict set levels $level $side [list - -]
      continue
    }
    set end [lindex $ends 0]
    dict set levels $level $side [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}

# report
proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

sta::redirect_file_begin $report
puts "Flat timing of tfb_chip, mode $mode, corner $corner"
puts "chip netlist   $::env(CHIP_NETLIST)"
puts "partition      $::env(CHANNEL_NETLIST), linked into [join $partitions {, }]"
puts "chip SPEF      $::env(CHIP_SPEF)"
puts "partition SPEF $::env(CHANNEL_SPEF), read with -path for each instance"
puts "constraints    $::env(CHIP_SDC) (MODE $mode)"
puts "libraries      [join [corner_libraries $corner] "\n               "]"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
puts ""
puts "check       WNS (ns)    TNS (ns)  violations  worst endpoint"
foreach side {max min} label {setup hold} {
  lassign [dict get $figures $side] worst total count endpoint
  puts [format "%-6s %12.3f %11.3f %11d  %s" $label $worst $total $count $endpoint]
}
puts ""
puts "level   setup (ns)  hold (ns)  worst setup endpoint / worst hold endpoint"
foreach level [concat top $partitions] {
  lassign [dict get $levels $level max] setup setup_end
  lassign [dict get $levels $level min] hold hold_end
  puts [format "%-6s %11s %10s  %s / %s" $level [slack_text $setup] [slack_text $hold] $setup_end $hold_end]
}
puts ""
puts "check_setup"
puts $setup_text
puts "setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts "hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# verdict
lassign [dict get $figures max] setup_wns setup_tns setup_count setup_end
lassign [dict get $figures min] hold_wns hold_tns hold_count hold_end
set summary [format "setup WNS %.3f ns TNS %.3f ns (%d endpoints), hold WNS %.3f ns TNS %.3f ns (%d endpoints)" \
               $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
if {[llength $untimed]} {
  fail "$title: [llength $untimed] untimed items, first [lindex $untimed 0]; $summary (see $report)"
}
set faults {}
if {$setup_wns < 0} {
  lappend faults "worst setup at $setup_end"
}
if {$hold_wns < 0} {
  lappend faults "worst hold at $hold_end"
}
if {[llength $faults]} {
  fail "$title: $summary; [join $faults {, }] (see $report)"
}
puts "PASS $title: $summary"
