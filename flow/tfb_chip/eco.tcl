source [file dirname [info script]]/../common.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_dont_use $dont_use
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $bottom-$top -clock Metal3-$top
set reports $build/reports

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef

# repairs on the routed database
# the whole sign-off run of the routed chip left slew and capacitance misses on
# long nets behind hold delay cells and on the reset into the lane
# synchronizers, one clock net of the host tree with a 1 ns slew, and a dac pin
# 60 ps short of its hold window at slow; the dac pins are judged with the
# slow corner alone, since two corners in one session mix a forwarded clock's
# latency, so this session holds only that corner
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_clock_nets -max_wire_length 300
repair_design -cap_margin 20 -slew_margin 20
repair_timing -hold -hold_margin 0.05
detailed_placement

# antennas
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
detailed_placement
check_placement -verbose

# the wires of every net whose cells were added, moved or resized are
# dropped, so that the router connects them afresh
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# routing of the touched nets, then filler again
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $reports/eco_antennas.txt
save_stage 5_3_eco
