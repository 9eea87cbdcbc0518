set reports $build/reports

# every endpoint constrained
# the forwarded dac clocks are clock sources on their ports, not data endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set open {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Warning: There are*" $line] && $line ni $sources} {
    lappend open $line
  }
}
if {[llength $open]} {
  puts $report
  error "constraints leave [llength $open] endpoints or clocks open"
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

