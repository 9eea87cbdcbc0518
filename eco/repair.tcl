source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
set ::clock_tree_built 1
load_eco_stage $::env(FROM_STAGE)
set_dont_use $dont_use
set block [ord::get_db_block]
set name $::env(TO_STAGE)

# only the ECO's nets may be buffered: the new ones and the released ones
# whose pins it changed, whose wires the route stage lays again. The first
# new flop of each chain takes its scan input from a released net, which held
# whole left that input at -0.000 ns of hold (run eco-checks-1). A released
# cell is left free, since the resizer cannot move a pin of a dont_touch cell
# onto a new net (RSZ-3009), and any size that the repair changes on a
# released cell is put back after it
read_released
foreach net [held_nets] {
  $net setDoNotTouch 1
}

estimate_parasitics -placement
proc report_repair {label} {
  puts [format "repair: %s, mode %s: setup %.3f ns at slow, hold %.3f ns at slow, %.3f ns at fast" $label $::MODE \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}
report_repair "before"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner fast
if {$::MODE eq "func"} {
  repair_design -cap_margin 20 -slew_margin 20 -max_wire_length 1000
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_repair "after"
set restored [restore_released]
puts "repair: $restored released cells put back to their own size and place"
report_repair "restored"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner fast

set movable [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released_cells [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
legalize_only $movable
check_placement -verbose
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "repair: [rename_new] new cells and nets take the eco_ prefix"
write_db $eco/$name.odb
