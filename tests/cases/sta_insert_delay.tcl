# usage: tclsh sta_insert_delay.tcl NETLIST SPEF INSTANCE PIN CELL COUNT NETLIST_OUT SPEF_OUT
lassign $argv netlist_in spef_in prefix pin cell count netlist_out spef_out
if {[llength $argv] != 8 || ![string is integer -strict $count] || $count < 1} {
  puts stderr "usage: tclsh sta_insert_delay.tcl NETLIST SPEF INSTANCE PIN CELL COUNT NETLIST_OUT SPEF_OUT"
  exit 2
}

proc slurp {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# netlist
set lines [split [slurp $netlist_in] \n]
set found {}
set index 0
foreach line $lines {
  if {[regexp {^\s*(\S+)\s+\\?(\S+)\s+\(} $line -> master name] && [string first $prefix $name] == 0} {
    for {set row $index} {$row < [llength $lines]} {incr row} {
      set text [lindex $lines $row]
      if {[regexp "\\.$pin\\((\\\\\\S+ |\[^)\\s\]+)\\)" $text -> net]} {
        lappend found [list $row $master $name $net]
        break
      }
      if {[string match "*);" $text]} {
        break
      }
    }
  }
  incr index
}
if {[llength $found] != 1} {
  puts stderr "[llength $found] instances with pin $pin begin with $prefix"
  exit 1
}
lassign [lindex $found 0] row master instance net
set connection [string trim $net]
lset lines $row [string map [list ".$pin\($net\)" ".$pin\(sta_delay_net_$count\)"] [lindex $lines $row]]
set end [lsearch -exact $lines endmodule]
set chain {}
set previous $connection
for {set step 1} {$step <= $count} {incr step} {
  lappend chain " wire sta_delay_net_$step ;"
  lappend chain " $cell sta_delay_cell_$step (.A($previous ), .X(sta_delay_net_$step ));"
  set previous sta_delay_net_$step
}
set lines [concat [lrange $lines 0 $end-1] $chain [lrange $lines $end end]]
spill $netlist_out [join $lines \n]

# parasitics
# names may be mapped or escaped, so each candidate node is compared
# unescaped; the chain's own nets get a small lumped load, so that the copy
# is as fully annotated as the original
set text [slurp $spef_in]
set names {}
set start [string first "*NAME_MAP\n" $text]
if {$start >= 0} {
  foreach line [split [string range $text $start [string first "\n*D_NET" $text $start]] \n] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key value]} {
      dict set names $key $value
    }
  }
}
set target "$instance:$pin"
set node ""
set seen {}
foreach token [regexp -all -inline "\[^\\s\]+:${pin}(?=\\s)" $text] {
  if {[dict exists $seen $token]} {
    continue
  }
  dict set seen $token 1
  set owner [string range $token 0 end-[string length ":$pin"]]
  if {[dict exists $names $owner]} {
    set owner [dict get $names $owner]
  }
  if {"[regsub -all {\\(.)} $owner {\1}]:$pin" eq $target} {
    set node $token
    break
  }
}
if {$node eq ""} {
  puts stderr "no node $target in $spef_in"
  exit 1
}
set text [string map [list "$node I *D $master" "sta_delay_cell_1:A I *D $cell" "$node " "sta_delay_cell_1:A " \
                          "$node\n" "sta_delay_cell_1:A\n"] $text]
for {set step 1} {$step <= $count} {incr step} {
  set load [expr {$step < $count ? "sta_delay_cell_[expr {$step + 1}]:A" : $node}]
  append text "\n*D_NET sta_delay_net_$step 0.002\n*CONN\n*I sta_delay_cell_$step:X O\n*I $load I\n"
  append text "*CAP\n1 sta_delay_net_$step:1 0.002\n*RES\n"
  append text "1 sta_delay_cell_$step:X sta_delay_net_$step:1 0.001\n2 sta_delay_net_$step:1 $load 0.001\n*END\n"
}
spill $spef_out $text
puts "$count $cell in front of $target, in $netlist_out and $spef_out"
