source [file dirname [info script]]/sta_common.tcl

# the last line gives each session's main figures
set title [lindex $argv 0]
set failed {}
set figures {}
foreach log [lrange $argv 1 end] {
  lassign [session_result $log] status verdict
  if {$status != 0 || ![string match "PASS *" $verdict]} {
    if {![string match "FAIL *" $verdict]} {
      set verdict "FAIL session ended with status $status after: $verdict"
    }
  }
  puts $verdict
  set label [file rootname [file tail $log]]
  regexp "^(?:PASS|FAIL) $title (\[^:\]+):" $verdict -> label
  set found {}
  foreach pattern {{(setup) WNS (\S+) ns} {(hold) WNS (\S+) ns} {(insertion) \S+ to (\S+) ns} {(skew) (\S+) ns}} {
    if {[regexp $pattern $verdict -> name value]} {
      lappend found "$name $value"
    }
  }
  if {[string match "PASS *" $verdict]} {
    lappend figures "$label [join $found {, }]"
  } else {
    lappend failed $label
    lappend figures "$label [expr {[llength $found] ? [join $found {, }] : {no figures}}]"
  }
}
if {![llength $figures]} {
  fail "$title: no sessions"
}
set summary "[join $figures {; }] (ns)"
if {[llength $failed]} {
  fail "$title: [llength $failed] of [llength $figures] sessions fail; $summary"
}
puts "PASS $title: $summary"
