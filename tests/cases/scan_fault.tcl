lassign $argv kind source target

# the fault ties one pin of the scan flop halfway down the netlist low
set pins {cut SCD enable SCE}
if {![dict exists $pins $kind]} {
  puts stderr "scan_fault: the fault is cut or enable"
  exit 2
}
set pin [dict get $pins $kind]

set file [open $source]
set text [read $file]
close $file

set flops [regexp -all -indices -inline {\n sg13g2_sdf[a-z0-9_]+ [^\n]*\(} $text]
if {[llength $flops] == 0} {
  puts stderr "scan_fault: no scan flop in $source"
  exit 1
}
set start [lindex $flops [expr {[llength $flops] / 2}] 0]
set end [string first ");" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\(1'b0\)" faulty]} {
  puts stderr "scan_fault: the flop has no $pin connection"
  exit 1
}

set file [open $target w]
puts -nonewline $file [string replace $text $start $end $faulty]
close $file
regexp {^\n \S+ (\S+)} $statement -> name
puts "scan_fault: $pin of $name tied low in $target"
