set reports $build/reports

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "constraints leave endpoints or clocks open"
}

# every exception matches a path
set sdc_copy $reports/$level.$::MODE.sdc
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set unmatched {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^(set_max_delay|set_false_path|set_multicycle_path) } $line]} {
    continue
  }
  set ends {}
  foreach option {from to through} {
    foreach {whole objects} [regexp -all -inline -- "-$option (\\\[\[^\]\]*\\\])" $line] {
      lappend ends -$option $objects
    }
  }
  if {[llength [eval find_timing_paths -unconstrained -path_delay min_max $ends]] == 0} {
    lappend unmatched $line
  }
}
close $file
if {[llength $unmatched]} {
  puts [join $unmatched "\n"]
  error "[llength $unmatched] exceptions match no path"
}

# paths with their logic depth
proc depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical] == 0} {
      lappend cells [get_name [get_cells -of_objects $pin]]
    }
  }
  return [expr {[llength [lsort -unique $cells]] - 1}]
}
set file [open $reports/paths.txt w]
puts $file [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] [depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 3 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/hold.txt

# figures
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match *fill* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set file [open $reports/figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncells %d\narea_um2 %.0f" $wns $tns $hold $cells $area]
close $file
puts [format "place: wns %.3f ns, tns %.3f ns, hold %.3f ns, %d cells, %.0f um2" $wns $tns $hold $cells $area]
