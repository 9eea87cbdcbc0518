source [file dirname [info script]]/sta_common.tcl
source [file dirname [info script]]/eco_timing.tcl

set mode [setting MODE]
set corner [setting CORNER]
set library [setting LIBRARY]
set out [setting ECO_OUT]
set title "eco budget $mode $corner $library"
set run ${mode}_${corner}_$library
set report $out/budget_$run.rpt
foreach table {endpoints registers arrivals} {
  file delete $out/${table}_$run.tsv
}
file delete $report
file mkdir $out

# the flow's standard-cell Liberty or the kit's
set own_cells [expr {[info exists ::env(STDCELL_LIB_DIR)] && $::env(STDCELL_LIB_DIR) ne ""}]
if {$library ni {flow kit} || ($library eq "flow") != $own_cells} {
  fail "$title: library $library with STDCELL_LIB_DIR '[expr {$own_cells ? $::env(STDCELL_LIB_DIR) : {}}]'"
}

# the chip's database with each partition by its timing view, as the
# sign-off reads it, or the flat chip
proc load_chip_database {database mode corner} {
  read_libraries $corner
  set view [readable [setting PARTITION_VIEWS]/tfb_channel_[lindex [split $corner _] 0].lib]
  if {[catch {read_liberty $view} message]} {
    fail "cannot read $view: $message"
  }
  if {[catch {read_db [readable $database]} message]} {
    fail "cannot read $database: $message"
  }
  set spef [readable [setting CHIP_SPEF]]
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set log [sta::redirect_string_end]
  if {$failed || [regexp -line {^Warning.*} $log warning]} {
    fail "cannot read $spef: [expr {$failed ? $message : $warning}]"
  }
  read_chip_constraints $mode
}

set database ""
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set database $::env(DATABASE)
  load_chip_database $database $mode $corner
} else {
  load_flat_chip $mode $corner
}
lassign [check_annotation $out/budget_${run}_parasitics.txt] unannotated board_nets

# tables
if {[catch {write_budget_tables $out $run core_clk} tables]} {
  fail "$title: $tables"
}
lassign $tables endpoints registers arrivals

# every sink needs its budget, and every SRAM and partition must be a sink
set budgets {}
foreach row $registers {
  dict set budgets [lindex $row 0] [lrange $row 2 5]
}
foreach row $arrivals {
  if {![dict exists $budgets [lindex $row 0]]} {
    fail "$title: core_clk sink [lindex $row 0] has no register row"
  }
}
set kinds {}
foreach row $arrivals {
  dict incr kinds [lindex $row 1]
}
set srams [llength [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]]
foreach {kind count} [list sram $srams partition [llength $partitions]] {
  if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
    fail "$title: [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind clock pins see core_clk, of $count"
  }
}

# where a borrowing latch takes its time from: the startpoint, and the
# partition pin that the path leaves by, if any
proc borrow_source {pin} {
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_full_name [get_property $end startpoint]]
  set crossing ""
  foreach point [get_property $end points] {
    set point_pin [get_property $point pin]
    if {![regexp {^(u_ch\d)/} [get_full_name $point_pin]] || ![$point_pin is_driver]} {
      continue
    }
    set connected [$point_pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical] && [regexp {^u_ch\d/[^/]+$} [get_full_name $other]]} {
        set crossing [get_full_name $other]
      }
    }
    $connected finish
  }
  if {$crossing eq ""} {
    return $start
  }
  return "$crossing (startpoint $start)"
}

set borrowing {}
foreach row $endpoints {
  lassign $row name setup hold borrowed limit
  if {$borrowed ne "-" && $borrowed > 0} {
    lappend borrowing [list $name $borrowed $limit [expr {$limit - $borrowed}] [borrow_source [get_pins $name]]]
  }
}

# least endpoints and budgets
# of the endpoints at one slack, the latch that borrows most comes first
proc more_borrowed {first second} {
  set times [lmap row [list $first $second] {expr {[lindex $row 3] eq "-" ? -1.0 : [lindex $row 3]}}]
  return [expr {[lindex $times 0] > [lindex $times 1] ? -1 : [lindex $times 0] < [lindex $times 1]}]
}

set by_setup [lsort -real -index 1 [lsort -command more_borrowed $endpoints]]
set by_hold [lsort -real -index 2 $endpoints]
set other_setup ""
foreach row $by_setup {
  if {[lindex $row 3] eq "-"} {
    set other_setup $row
    break
  }
}
set sink_budgets {}
foreach row $arrivals {
  lassign [dict get $budgets [lindex $row 0]] capture_setup capture_hold launch_setup launch_hold
  lappend sink_budgets [list [lindex $row 0] [lindex $row 1] [expr {min($capture_hold, $launch_setup)}] \
                          [expr {min($capture_setup, $launch_hold)}]]
}

# report
proc slack_text {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

sta::redirect_file_begin $report
puts "ECO timing budget of tfb_chip, mode $mode, corner $corner, $library standard-cell Liberty"
if {$database eq ""} {
  puts "chip netlist   $::env(CHIP_NETLIST)"
  puts "partition      $::env(CHANNEL_NETLIST), linked into [join $partitions {, }]"
  puts "chip SPEF      $::env(CHIP_SPEF)"
  puts "partition SPEF $::env(CHANNEL_SPEF), read with -path for each instance"
} else {
  puts "database       $database"
  puts "partition view $::env(PARTITION_VIEWS)/tfb_channel_[lindex [split $corner _] 0].lib, for [join $partitions {, }]"
  puts "chip SPEF      $::env(CHIP_SPEF)"
}
puts "constraints    $::env(CHIP_SDC) (MODE $mode)"
puts "libraries      [join [corner_libraries $corner] "\n               "]"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
set counts {}
foreach {kind plural} {flop flops sram SRAMs latch latches partition partitions} {
  if {[dict exists $kinds $kind]} {
    lappend counts "[dict get $kinds $kind] $plural"
  }
}
puts "endpoints [llength $endpoints], registers [llength $registers], core_clk sinks [llength $arrivals]\
 ([join $counts {, }])"
puts ""
puts "least setup endpoints"
puts "  slack (ns)  borrowed (ns)  endpoint"
foreach row [lrange $by_setup 0 9] {
  puts [format "  %10s  %13s  %s" [slack_text [lindex $row 1]] [slack_text [lindex $row 3]] [lindex $row 0]]
}
puts ""
puts "least hold endpoints"
puts "  slack (ns)  endpoint"
foreach row [lrange $by_hold 0 9] {
  puts [format "  %10s  %s" [slack_text [lindex $row 2]] [lindex $row 0]]
}
puts ""
puts "latches that borrow"
puts "  borrowed (ns)  limit (ns)  left (ns)  latch, time taken from"
foreach row $borrowing {
  lassign $row name borrowed limit left source
  puts [format "  %13s  %10s  %9s  %s, from %s" [slack_text $borrowed] [slack_text $limit] [slack_text $left] $name $source]
}
if {![llength $borrowing]} {
  puts "  none"
}
puts ""
puts "least budgets of core_clk sinks, for a later arrival (capture hold, launch setup)"
foreach row [lrange [lsort -real -index 2 $sink_budgets] 0 9] {
  puts [format "  %10s  %-9s %s" [slack_text [lindex $row 2]] [lindex $row 1] [lindex $row 0]]
}
puts "least budgets of core_clk sinks, for an earlier arrival (capture setup, launch hold)"
foreach row [lrange [lsort -real -index 3 $sink_budgets] 0 9] {
  puts [format "  %10s  %-9s %s" [slack_text [lindex $row 3]] [lindex $row 1] [lindex $row 0]]
}
sta::redirect_file_end

# verdict
# a negative slack leaves the sinks around it no budget at all
lassign [lindex $by_setup 0] setup_end setup_wns
lassign [lindex $by_hold 0] hold_end - hold_wns
set summary [format "setup WNS %.3f ns at %s" $setup_wns $setup_end]
if {[llength $borrowing]} {
  append summary [format " (%s, most %.3f ns at %s)" \
                    [expr {[llength $borrowing] == 1 ? "1 latch borrows" : "[llength $borrowing] latches borrow"}] \
                    [lindex [lsort -real -decreasing -index 1 $borrowing] 0 1] \
                    [lindex [lsort -real -decreasing -index 1 $borrowing] 0 0]]
}
if {$other_setup ne ""} {
  append summary [format ", least endpoint off the latches %.3f ns at %s" [lindex $other_setup 1] [lindex $other_setup 0]]
}
append summary [format ", hold WNS %.3f ns at %s, %d core_clk sinks" $hold_wns $hold_end [llength $arrivals]]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail "$title: negative slack leaves no budget; $summary (see $report)"
}
puts "PASS $title: $summary"
