set level [lindex $argv 0]
set folder [lindex $argv 1]
set report [lindex $argv 2]
set models [lindex $argv 3]
set netlists [lrange $argv 4 end]
set scripts [file dirname [info script]]
set lines {}

proc finish {verdict text} {
  global level report lines
  lappend lines "$verdict scan-shift $level: $text"
  puts [lindex $lines end]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  exit [expr {$verdict ne "PASS"}]
}

if {[llength $netlists] == 0} {
  finish FAIL "usage: LEVEL FOLDER REPORT MODELS NETLIST..."
}
foreach path [concat [list $models] $netlists] {
  if {![file exists $path]} {
    finish FAIL "$path does not exist"
  }
}
file delete -force $folder
file mkdir $folder
lappend lines "netlists: [join $netlists {, }]"
set start [clock seconds]

# chains and their scan flops, as the netlist connects them
set failed [catch {exec tclsh $scripts/scan_trace.tcl $level $folder/chains.txt $folder/plusargs \
  $models $scripts/scan_macros.sv -- {*}$netlists 2>@1} output]
puts $output
lappend lines {*}[split $output \n]
if {$failed} {
  finish FAIL "the chains could not be traced"
}

# gate-level shift in Icarus
set defines [expr {$level eq "tfb_chip" ? "-DSCAN_CHIP" : ""}]
if {[catch {exec iverilog -g2012 {*}$defines -o $folder/shift.vvp -s scan_shift_tb $scripts/scan_shift_tb.sv \
    $models $scripts/scan_macros.sv {*}$netlists >& $folder/compile.log}]} {
  puts [exec tail -n 20 $folder/compile.log]
  finish FAIL "the netlist does not elaborate in Icarus ($folder/compile.log)"
}
set compiled [clock seconds]
set file [open $folder/plusargs]
set plusargs [read -nonewline $file]
close $file
catch {exec timeout 1800 vvp -n $folder/shift.vvp +report=$folder/shift.txt {*}$plusargs >& $folder/shift.log}
set file [open $folder/shift.log]
set output [split [string trimright [read $file]] \n]
close $file
puts [join [lrange $output 0 end-1] \n]
set times "run time [expr {[clock seconds] - $start}] s, of which [expr {$compiled - $start}] s to trace and elaborate"

# the bench's last line is the verdict, and any other ending fails
set last [lindex $output end]
if {![file exists $folder/shift.txt] || ![regexp "^(PASS|FAIL) scan-shift $level: (.*)$" $last -> verdict text]} {
  finish FAIL "the simulation ended without a verdict ($folder/shift.log), $times"
}
set file [open $folder/shift.txt]
lappend lines {*}[lrange [split [read -nonewline $file] \n] 0 end-1]
close $file
finish $verdict "$text, $times"
