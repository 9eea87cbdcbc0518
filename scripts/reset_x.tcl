set folder [lindex $argv 0]
set report [lindex $argv 1]
set models [lindex $argv 2]
set replacements [lrange $argv 3 end]
set scripts [file dirname [info script]]
set lines {}

proc finish {verdict text} {
  global report lines
  lappend lines "$verdict reset-x tfb_chip: $text"
  puts [lindex $lines end]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  exit [expr {$verdict ne "PASS"}]
}

# the RTL as design.json lists it, with any file replaced as asked
package require json
set file [open design.json]
set design [json::json2dict [read $file]]
close $file
set sources {}
foreach pattern [dict get $design files] {
  lappend sources {*}[lsort [glob -nocomplain $pattern]]
}
if {[llength $sources] == 0} {
  finish FAIL "design.json lists no RTL files"
}
foreach replacement $replacements {
  lassign [split $replacement =] original copy
  set index [lsearch -exact $sources $original]
  if {$index < 0 || ![file exists $copy]} {
    finish FAIL "cannot replace $original by $copy"
  }
  set sources [lreplace $sources $index $index $copy]
  lappend lines "$original replaced by $copy"
}
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set memories [list $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach path [concat [list $models] $sources $memories] {
  if {![file exists $path]} {
    finish FAIL "$path does not exist"
  }
}
file delete -force $folder
file mkdir $folder
set start [clock seconds]

# the kit's SRAM models, whose contents start unknown, in their functional form
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $folder/reset_x.vvp -s reset_x_tb $scripts/reset_x_tb.sv \
    $models {*}$sources {*}$memories >& $folder/compile.log}]} {
  puts [exec tail -n 20 $folder/compile.log]
  finish FAIL "the RTL does not elaborate in Icarus ($folder/compile.log)"
}

# Icarus makes an always_comb that reads part of a vector sensitive to all of
# it, which changes no value, so each such place is only listed, and any other
# message stops the check
set file [open $folder/compile.log]
set messages [split [string trim [read $file]] \n]
close $file
set partial {}
foreach message $messages {
  if {[regexp {^(\S+:\d+): sorry: constant selects in always_\* processes} $message -> place]} {
    lappend partial $place
  } elseif {![regexp {System task \(\$error\) cannot be synthesized} $message] && $message ne ""} {
    puts [join $messages \n]
    finish FAIL "Icarus reports on the RTL: $message"
  }
}
if {[llength $partial]} {
  lappend lines "Icarus sensitivity widened to whole vectors at [join [lsort -unique -dictionary $partial] {, }]"
}

catch {exec timeout 600 vvp -n $folder/reset_x.vvp +report=$folder/reset_x.txt >& $folder/reset_x.log}
set file [open $folder/reset_x.log]
set output [split [string trimright [read $file]] \n]
close $file
puts [join [lrange $output 0 end-1] \n]
set last [lindex $output end]
if {![file exists $folder/reset_x.txt] || ![regexp {^(PASS|FAIL) reset-x tfb_chip: (.*)$} $last -> verdict text]} {
  finish FAIL "the simulation ended without a verdict ($folder/reset_x.log)"
}
set file [open $folder/reset_x.txt]
lappend lines {*}[lrange [split [read -nonewline $file] \n] 0 end-1]
close $file
finish $verdict "$text, run time [expr {[clock seconds] - $start}] s"
