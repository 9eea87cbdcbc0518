source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
set ::clock_tree_built 1
load_eco_stage 3_place
set_dont_use $dont_use
set block [ord::get_db_block]
source $project/flow/tfb_chip/balance.tcl
source $eco/cones_data.tcl

# the released tree's arrivals, from the extraction of its routed wires;
# the new nets have no wires yet, so they count only their pins. The
# extraction drops the router's patches from the wires that the database
# keeps; the route stage copies them back from the released layout's DEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/4_clock.spef
read_corner_spef $eco/4_clock.spef
puts [format "clock: setup %.3f ns at slow, hold %.3f ns at fast, with the new cells unrouted" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# the new flops take the arrival of the response registers that they feed
set neighbours [clock_pins_of u_regmap/rsp_rdata*]
set target_slow [median [lmap pin $neighbours {arrival $pin}]]
puts [format "clock: target %.3f ns at slow, the median of %d response registers" $target_slow [llength $neighbours]]

# groups of eight by place: the flop farthest from the others' centre and
# its seven nearest
set flops {}
foreach entry $eco_new_registers {
  lappend flops [pin_of [find_inst [lindex $entry 0]] CLK]
}
set groups {}
while {[llength $flops]} {
  lassign [centre_of $flops] cx cy
  set far ""
  set far_distance -1
  foreach pin $flops {
    lassign [location $pin] x y
    set gap [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$gap > $far_distance} {
      set far $pin
      set far_distance $gap
    }
  }
  lassign [location $far] fx fy
  set ranked [lsort -real -index 1 [lmap pin $flops {
    lassign [location $pin] x y
    list $pin [expr {abs($x - $fx) + abs($y - $fy)}]
  }]]
  set group [lmap entry [lrange $ranked 0 7] {lindex $entry 0}]
  lappend groups $group
  set flops [lmap entry [lrange $ranked 8 end] {lindex $entry 0}]
}

# a new leaf for each group, fed from the nearest tree net with a load to
# spare, that is early enough for the leaf and its delay cells to reach the
# target; no existing leaf takes a new sink. Every arrival is read before
# the first edit, since the timer is not queried on nets edited under
# extracted parasitics
set trunk_net_2 [$block findNet clock_trunk_2_net]
set balance_root $trunk_net_2
set arrival_cache [dict create]
foreach inst [feed_candidates] {
  dict set arrival_cache [$inst getName] [get_property [sta_pin [pin_of $inst X]] arrival_max_rise]
}
set leaf_master [[[[[[lindex $neighbours 0] getNet] getFirstOutput] getInst] getMaster] getName]
# a leaf buffer with eight flops at slow, with its short wire
set leaf_delay 0.15
set clock_delays 0
foreach group $groups {
  lassign [centre_of $group] x y
  set name [eco_name clock_leaf]
  set leaf [new_cell $leaf_master $name $x $y]
  set leaf_net [new_clock_net $name]
  [pin_of $leaf X] connect $leaf_net
  foreach pin $group {
    $pin connect $leaf_net
  }
  set head [pin_of $leaf A]
  lassign [early_feed $head [expr {$target_slow - $leaf_delay}] 400.0] feed gap
  if {$feed eq ""} {
    error "no tree net within 400 um early enough for $name"
  }
  set reached [expr {[dict get $arrival_cache [$feed getName]] + $wire_delay * $gap + $leaf_delay}]
  $head connect [[pin_of $feed X] getNet]
  pad_ahead $head [expr {$target_slow - $reached}] [eco_name clock_delay]
  puts [format "clock: %s for %d flops, fed from %s %.0f um away at %.3f ns, %.3f ns padded" $name [llength $group] \
    [$feed getName] $gap [dict get $arrival_cache [$feed getName]] [expr {$target_slow - $reached}]]
}

# the leaves and delay cells find places among the standing cells
set movable [dict create]
foreach inst [$block getInsts] {
  if {[string match u_regmap/eco_clock_* [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
legalize_only $movable
check_placement -verbose

write_db $eco/4_clock.odb
