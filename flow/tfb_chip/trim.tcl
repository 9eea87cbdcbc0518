source [file dirname [info script]]/../common.tcl
set ::clock_tree_built 1
# clock trims on the routed and extracted chip (balance.tcl), ahead of the
# repair in the same mode: in func the core and host trees, in shift the
# test clock feeds. Every measure is taken on the extraction before the
# first edit; the timer stopped with an assertion when queried on nets
# edited under extracted parasitics, so the edits are made with placement
# estimates in force and no timing is read after them. The nets that the
# edits change lose their wires, and the repair stage routes them again
load_stage $::env(FROM_STAGE)
set_dont_use $dont_use
set block [ord::get_db_block]
set name $::env(TO_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$name.spef
read_corner_spef $build/$name.spef
puts [format "trim: mode %s, setup %.3f ns, hold %.3f ns at slow, %.3f ns at fast, before the trims" $::MODE \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

source $project/flow/tfb_chip/balance.tcl
# the core reset synchronizer's leaf, under the north pads, lies 0.06 ns
# outside the balance stage's window of the trunk (run chip-route-5)
set early_window 4.0
set trunk_net_2 [$block findNet clock_trunk_2_net]
set host_root [[pin_of [find_inst u_host_clk_mux/u_mux] X] getNet]
set arrival_cache [dict create]
set balance_root $trunk_net_2
set core_groups [measure_tree]
if {$::MODE eq "func"} {
  set balance_root $host_root
  set host_groups [measure_tree]
} else {
  set mux_measures [measure_muxes [balance_target_trim $core_groups]]
}

# what each net connects and where each cell stands, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] 1
  }
}

estimate_parasitics -placement
remove_fillers
if {$::MODE eq "func"} {
  set balance_root $trunk_net_2
  trim_tree core_clk $core_groups
  split_leaves
  set balance_root $host_root
  trim_tree host_clk $host_groups
  split_leaves
} else {
  set balance_root $trunk_net_2
  trim_muxes $mux_measures
}
unset arrival_cache

# the new cells find places; every cell that stood keeps its own
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cleared 0
foreach net [$block getNets] {
  set name_of [$net getName]
  if {(![dict exists $nets_before $name_of] || [dict get $nets_before $name_of] ne [net_pins $net]) &&
      [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "trim: $cleared nets changed by the trims lose their wires"
save_stage $name
