# usage: tclsh sta_clock_cap.tcl SPEF INSTANCE:PIN FACTOR SPEF_OUT
lassign $argv spef_in target factor spef_out
if {[llength $argv] != 4 || ![string is double -strict $factor]} {
  puts stderr "usage: tclsh sta_clock_cap.tcl SPEF INSTANCE:PIN FACTOR SPEF_OUT"
  exit 2
}

set file [open $spef_in r]
set text [read $file]
close $file

set names {}
set start [string first "*NAME_MAP\n" $text]
if {$start >= 0} {
  foreach line [split [string range $text $start [string first "\n*D_NET" $text $start]] \n] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key value]} {
      dict set names $key $value
    }
  }
}

proc plain {token} {
  global names
  set colon [string last : $token]
  set owner [string range $token 0 $colon-1]
  if {[dict exists $names $owner]} {
    set owner [dict get $names $owner]
  }
  return [regsub -all {\\(.)} $owner {\1}][string range $token $colon end]
}

# the net that reaches the pin, every capacitance of it scaled
set lines [split $text \n]
set hits {}
set block 0
set index 0
foreach line $lines {
  if {[string match {\*D_NET *} $line]} {
    set block $index
  } elseif {[regexp {^\*I (\S+) } $line -> node] && [plain $node] eq $target} {
    lappend hits $block
  }
  incr index
}
if {[llength $hits] != 1} {
  puts stderr "[llength $hits] nets reach $target in $spef_in"
  exit 1
}
set index [lindex $hits 0]
regexp {^\*D_NET (\S+) (\S+)} [lindex $lines $index] -> net total
lset lines $index "*D_NET $net [expr {$total * $factor}]"
set section ""
while {[lindex $lines [incr index]] ne "*END"} {
  set line [lindex $lines $index]
  if {[regexp {^\*(\w+)} $line -> section]} {
    continue
  }
  if {$section eq "CAP" && [regexp {^(\d+ .*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
    lset lines $index "$head[expr {$value * $factor}]"
  }
}
set text [join $lines \n]
puts "capacitance of net $net (total $total) scaled by $factor"

file mkdir [file dirname $spef_out]
set file [open $spef_out w]
puts -nonewline $file $text
close $file
