source [file dirname [info script]]/sta_common.tcl

# the specification's core_clk limits, in ns
set insertion_limit 6.0
set skew_limit 0.7

set corner [setting CORNER]
set out [setting STA_OUT]
set title "core_clk flat $corner"
set report $out/clock_flat_$corner.rpt
file mkdir $out
load_flat_chip func $corner
lassign [check_annotation $out/clock_flat_${corner}_parasitics.txt] unannotated board_nets

# the first slack query propagates the arrivals that are read below
worst_slack -max
worst_slack -min

# sinks
# every register and SRAM clock pin that core_clk reaches on the edge that
# clocks it; the arrival is counted from the core_clk port, so the input pad
# is included
set sinks {}
set unclocked {}
set other_clocks 0
foreach pin [all_registers -clock_pins] {
  if {[is_constant $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set transition [active_transition $pin]
  if {$transition eq ""} {
    fail "$title: no clock-to-output arc from $name"
  }
  set arrivals [clock_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  if {![dict exists $arrivals core_clk [list $transition max]] ||
      ![dict exists $arrivals core_clk [list $transition min]]} {
    incr other_clocks
    continue
  }
  set level top
  regexp {^(u_ch\d)/} $name -> level
  set kind flops
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind SRAMs
  }
  lappend sinks [list $name "$level $kind" \
                   [lindex [dict get $arrivals core_clk [list $transition max]] 0] \
                   [lindex [dict get $arrivals core_clk [list $transition min]] 0]]
}
if {[llength $unclocked]} {
  fail "$title: [llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
}

# every SRAM must be among the sinks
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set sram_sinks [llength [lsearch -all -index 1 -glob $sinks "* SRAMs"]]
if {![llength $srams] || $sram_sinks != [llength $srams]} {
  fail "$title: $sram_sinks SRAM clock pins see core_clk, of [llength $srams] SRAMs"
}

# figures
# skew is the spread of the late arrivals, each sink taken at the same
# derate, since report_clock_skew pairs a late launch with an early capture
# and overstates the spread of the tree
proc spread {entries} {
  set late [lmap entry $entries {lindex $entry 2}]
  set early [lmap entry $entries {lindex $entry 3}]
  set minimum [tcl::mathfunc::min {*}$late]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  return [list [llength $entries] $minimum $maximum $mean [expr {$maximum - $minimum}] $early_spread]
}

lassign [spread $sinks] count minimum maximum mean skew early_skew
set ranked [lsort -real -index 2 $sinks]
set earliest [lindex $ranked 0 0]
set latest [lindex $ranked end 0]

set groups {}
foreach level [concat top $partitions] {
  foreach kind {flops SRAMs} {
    set members [lsearch -all -inline -index 1 -exact $sinks "$level $kind"]
    if {![llength $members]} {
      fail "$title: no core_clk sink among the $level $kind"
    }
    dict set groups "$level $kind" [spread $members]
  }
}

# report
sta::redirect_file_begin $report
puts "core_clk insertion and skew over the flat chip, mode func, corner $corner"
puts "chip netlist $::env(CHIP_NETLIST), partition netlist $::env(CHANNEL_NETLIST)"
puts "chip SPEF $::env(CHIP_SPEF), partition SPEF $::env(CHANNEL_SPEF)"
puts "drivers without parasitics inside the pad ring: $unannotated; board-side pad nets: $board_nets"
puts "sinks: $count on core_clk, $other_clocks clocked by other clocks only"
puts "arrivals are late (derated) arrivals from the core_clk port; early spread is given for reference"
puts ""
puts "group              sinks   min (ns)   max (ns)  mean (ns)  spread (ns)  early spread (ns)"
foreach group [concat [dict keys $groups] all] {
  if {$group eq "all"} {
    set values [list $count $minimum $maximum $mean $skew $early_skew]
  } else {
    set values [dict get $groups $group]
  }
  lassign $values group_count group_min group_max group_mean group_spread group_early
  puts [format "%-16s %7d %10s %10s %10s %12s %18s" $group $group_count [ns $group_min] [ns $group_max] \
          [ns $group_mean] [ns $group_spread] [ns $group_early]]
}
puts ""
puts "earliest sinks"
foreach entry [lrange $ranked 0 9] {
  puts [format "  %8s  %s" [ns [lindex $entry 2]] [lindex $entry 0]]
}
puts "latest sinks"
foreach entry [lreverse [lrange $ranked end-9 end]] {
  puts [format "  %8s  %s" [ns [lindex $entry 2]] [lindex $entry 0]]
}
sta::redirect_file_end

# verdict
set summary "insertion [ns $minimum] to [ns $maximum] ns (mean [ns $mean]), skew [ns $skew] ns over $count sinks,\
 earliest $earliest, latest $latest"
set faults {}
if {[ns $maximum] > $insertion_limit} {
  lappend faults "insertion above $insertion_limit ns"
}
if {[ns $skew] > $skew_limit} {
  lappend faults "skew above $skew_limit ns"
}
if {[llength $faults]} {
  fail "$title: [join $faults {, }]; $summary (see $report)"
}
puts "PASS $title: $summary"
