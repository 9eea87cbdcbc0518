set reports $build/reports
if {![info exists stage]} {
  set stage place
}

# paths with their logic depth
proc depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] >= 0} {
      lappend cells [string range $name 0 [expr {[string last / $name] - 1}]]
    }
  }
  return [expr {[llength [lsort -unique $cells]] - 1}]
}
set file [open $reports/${stage}_paths.txt w]
puts $file [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%-8.3f %-6d %-60s %s" [get_property $path_end slack] [depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/${stage}_hold.txt
if {[info exists ::clock_tree_built]} {
  report_clock_skew -digits 3 > $reports/${stage}_skew.txt
  report_clock_latency -digits 3 >> $reports/${stage}_skew.txt
}

# figures
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
# before the tree, hold against the forwarded clocks rests on the slow-corner
# estimate above, so the hold figure leaves those outputs to the tree's stage
set hold inf
foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || ![get_property $clock is_generated] || [info exists ::clock_tree_built]} {
    set hold [expr {min($hold, [get_property $path_end slack])}]
  }
}
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# congestion, from a global route of the saved placement with five rip-up
# passes, or from the stage's own global route
set congestion $reports/${stage}_congestion.rpt
if {[info exists skip_congestion]} {
  set congestion $reports/grt_congestion.rpt
} else {
  set_global_routing_layer_adjustment $route_layers 0.3
  file delete $congestion
  global_route -allow_congestion -verbose -congestion_iterations 5 \
    -congestion_report_file $congestion
}
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach {whole count} [regexp -all -inline {overflow:(\d+)} [read $file]] {
    incr overflow $count
  }
  close $file
}

# layout picture
set die [[ord::get_db_block] getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $outline -resolution [expr {[ord::dbu_to_microns [$die dx]] / 500.0}] $reports/$stage.png

set file [open $reports/${stage}_figures.txt w]
puts $file [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\noverflow %d\ncells %d\narea_um2 %.0f" \
  $wns $tns $hold $overflow $cells $area]
close $file
puts [format "$stage: wns %.3f ns, tns %.3f ns, hold %.3f ns, overflow %d, %d cells, %.0f um2" \
  $wns $tns $hold $overflow $cells $area]
