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
# a flop's functional input is left untimed where the mode's case analysis
# holds its scan enable high (the adc capture flops in shift); any other open
# endpoint fails
proc deselected_input {name} {
  if {![string match */D $name]} {
    return 0
  }
  set inst [string map {[ \\[ ] \\]} [string range $name 0 end-2]]
  set enable [sta::find_pin $inst/SCE]
  if {$enable eq "" || $enable eq "NULL"} {
    return 0
  }
  return [expr {[sta::pin_sim_logic_value $enable] eq "1"}]
}
set open {}
set deselected 0
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line] || $line in $sources} {
    continue
  }
  if {[deselected_input $line]} {
    incr deselected
  } else {
    lappend open $line
  }
}
if {$deselected} {
  puts "checks: $deselected functional inputs untimed behind a scan enable held high in $::MODE"
}
if {[llength $open]} {
  puts $report
  error "constraints leave [llength $open] endpoints or clocks open"
}

# every exception matches a path; each exception of the written constraints
# is evaluated again with its endpoints handed to find_timing_paths
proc paths_between {args} {
  set ends {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set option [lindex $args $index]
    if {$option in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      incr index
      lappend ends $option [lindex $args $index]
    }
  }
  return [llength [find_timing_paths -unconstrained -path_delay min_max {*}$ends]]
}
set sdc_copy $reports/$level.$::MODE.sdc
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set unmatched {}
foreach line [split $text "\n"] {
  if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s(.*)$} $line -> command rest]} {
    if {[eval paths_between $rest] == 0} {
      lappend unmatched $line
    }
  }
}
if {[llength $unmatched]} {
  puts [join $unmatched "\n"]
  error "[llength $unmatched] exceptions match no path"
}

