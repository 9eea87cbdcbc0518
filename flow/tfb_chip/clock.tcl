source [file dirname [info script]]/balance.tcl

# core_clk trunk
# the pad drives a repeater under the north pads, which drives the trunk down
# the partitions' middle on TopMetal1, through a repeater in the channel
# between u_ch0 and u_ch1, to the root of the tree at the centre of the band
set pad_net [[pin_of [find_inst [pad_of core_clk]] p2c] getNet]
set partition_pins {}
foreach index {0 1 2 3} {
  lappend partition_pins [pin_of [find_inst u_ch$index] core_clk]
}
set trunk_x [lindex [centre_of [lrange $partition_pins 0 0]] 0]
set box0 [[find_inst u_ch0] getBBox]
set box1 [[find_inst u_ch1] getBBox]
set box2 [[find_inst u_ch2] getBBox]
set core [$block getCoreArea]
set pad_x [lindex [centre_of [list [pin_of [find_inst [pad_of core_clk]] p2c]]] 0]
set top_y [expr {[$core yMax] / $::dbu - 8.0}]
set channel_y [expr {([$box0 yMin] + [$box1 yMax]) / 2.0 / $::dbu}]
set band_y [expr {([$box1 yMin] + [$box2 yMax]) / 2.0 / $::dbu}]

# the core reset synchronizer
# placement leaves it beside the rst_n pad under the north pads, 1.6 mm from
# the tree's root. There its leaf came 1.2 ns late on extracted parasitics,
# and a feed from the trunk's first repeater with 2.6 ns of delay cells
# brought it 0.5 ns early at slow and 1.0 ns early at fast, since delay cells
# scale between the corners unlike buffers and wire (run chip-route-8,
# func hold -0.135 ns at fast). Its cells move beside the tree's root ahead
# of the tree's build, which clusters it with its neighbours, and the core
# reset spreads from the middle of the chip
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [um_to_dbu [expr {$trunk_x + 30.0}]] [um_to_dbu [expr {$band_y + 10.0}]]
    incr moved
  }
}
if {$moved < 2} {
  error "expected the core reset synchronizer's cells, found $moved"
}
# the buffers that placement put on the core reset's spread, from the old
# place, go as well: kept, they led the reset from the middle to the north
# edge and back through 13 repeaters, and setup missed by 1.124 ns (run
# chip-route-10). The global-route stage's repair spreads it anew
proc spread_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      set output [[pin_of $inst X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[spread_buffers $output]
      }
    }
  }
  return $found
}
set spread {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync/* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend spread {*}[spread_buffers [$iterm getNet]]
      }
    }
  }
}
set spread [lsort -unique $spread]
if {[llength $spread]} {
  remove_buffers [get_cells $spread]
}
detailed_placement
puts "clock: $moved cells of the core reset synchronizer beside the tree's root, [llength $spread] buffers of its spread taken out"

# the srams and the test inputs of the clock muxes come off the pad net for
# the tree's build, so that the builder's macro tree carries only the
# partitions, whose own insertion it offsets; they join the register tree after
set sram_pins {}
set mux_pins {}
set loads {}
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$iterm isOutputSignal]} {
    continue
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend sram_pins $iterm
  } elseif {[string match *_clk_mux*/u_mux [$inst getName]]} {
    lappend mux_pins $iterm
  } else {
    lappend loads $iterm
  }
}
foreach iterm [concat $sram_pins $mux_pins] {
  $iterm disconnect
}

# the scan_out lockup latches sit beside their pads on the north edge, far
# from the tree; they come off the tree's build and get a leaf of their own,
# which the balance brings in ahead of the rest (balance.tcl)
set scan_out_latches {}
set kept {}
foreach iterm $loads {
  if {[string match lockup_*_out [[$iterm getInst] getName]]} {
    lappend scan_out_latches $iterm
  } else {
    lappend kept $iterm
  }
}
set loads $kept
if {[llength $scan_out_latches] != 4} {
  error "expected four scan_out lockup latches on the core clock"
}
foreach iterm $scan_out_latches {
  $iterm disconnect
}

# host_clk sinks north of the partitions, the receive stages beside the host
# pads, would stretch the host tree's grid over the whole height of the core
# and leave its branches 1 to 2 mm long (run chip-partial-4); they come off
# the tree's build and get a leaf of their own, balanced with the rest
set host_net [[pin_of [find_inst u_host_clk_mux/u_mux] X] getNet]
set north_y [$box0 yMax]
set host_north {}
foreach iterm [$host_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getBBox] yMin] > $north_y} {
    lappend host_north $iterm
  }
}
foreach iterm $host_north {
  $iterm disconnect
}
puts "clock: [llength $host_north] host_clk sinks north of the partitions on a leaf of their own"

set trunk_0 [new_cell sg13g2_buf_16 clock_trunk_0 $pad_x $top_y]
set trunk_1 [new_cell sg13g2_buf_16 clock_trunk_1 $trunk_x $channel_y]
set trunk_2 [new_cell sg13g2_buf_16 clock_trunk_2 $trunk_x $band_y]
set trunk_net_0 [new_clock_net clock_trunk_0]
set trunk_net_1 [new_clock_net clock_trunk_1]
set trunk_net_2 [new_clock_net clock_trunk_2]
[pin_of $trunk_0 A] connect $pad_net
[pin_of $trunk_0 X] connect $trunk_net_0
[pin_of $trunk_1 A] connect $trunk_net_0
[pin_of $trunk_1 X] connect $trunk_net_1
[pin_of $trunk_2 A] connect $trunk_net_1
[pin_of $trunk_2 X] connect $trunk_net_2
move_to $loads $trunk_net_2

# adc capture leaves
# each lane's two capture groups hang straight off its clock mux, apart from
# the tree of the buffer's write side; the falling group keeps its inverter,
# and the rising group gets a delay cell ahead of its buffer, since the input
# pad's fall delay is the longer one. With a plain buffer there, the rising
# group was clocked 0.42 to 0.44 ns ahead of the falling one at slow and 0.17
# to 0.19 ns at fast; with this delay cell it is 0.08 to 0.09 ns behind at
# slow and 0.04 to 0.05 ns at fast
set capture_delay sg13g2_dlygate4sd3_1
set capture_leaves {}
foreach lane $lanes {
  set mux [find_inst u_adc_clk_mux$lane/u_mux]
  set lane_net [[pin_of $mux X] getNet]
  set rising [clock_pins_of u_rx_lane$lane/capture_low*]
  set falling_net [[lindex [clock_pins_of u_rx_lane$lane/capture_high*] 0] getNet]
  set inverter [[$falling_net getFirstOutput] getInst]
  if {[llength $rising] != 8 || [[$inverter getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}} {
    error "lane $lane: unexpected capture clocking"
  }
  lassign [centre_of $rising] x y
  set delay [new_cell $capture_delay adc_capture_delay_$lane $x $y]
  set delay_net [new_clock_net adc_capture_delay_$lane]
  set leaf [new_cell sg13g2_buf_4 adc_capture_rise_$lane $x $y]
  set leaf_net [new_clock_net adc_capture_rise_$lane]
  [pin_of $delay X] connect $delay_net
  [pin_of $leaf A] connect $delay_net
  [pin_of $leaf X] connect $leaf_net
  move_to $rising $leaf_net
  $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
  lappend capture_leaves [pin_of $delay A] $lane_net [pin_of $inverter A] $lane_net
  [pin_of $inverter A] disconnect
}

# trees below the trunk and the lane and host clock muxes
set roots [list [$trunk_net_2 getName]]
foreach mux [concat [lmap lane $lanes {set _ u_adc_clk_mux$lane/u_mux}] u_host_clk_mux/u_mux] {
  lappend roots [[[pin_of [find_inst $mux] X] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $roots] -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach {iterm net} $capture_leaves {
  $iterm connect $net
}

# leaves of the sinks kept off the build; the balance stage moves and pads
# their feeds
# a leaf drives at most 8 pins, the fanout limit, so more sinks share
# several leaves on one feed, in order along the row
proc own_leaf {name sinks feed} {
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [list $a]] 0] < [lindex [centre_of [list $b]] 0] ? -1 : 1}}}} $sinks]
  set count [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $count - 1) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $sinks [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set leaf_name [expr {$index == 0 ? $name : "${name}_$index"}]
    lassign [centre_of $part] x y
    set leaf [new_cell sg13g2_buf_8 $leaf_name $x $y]
    set leaf_net [new_clock_net $leaf_name]
    [pin_of $leaf X] connect $leaf_net
    [pin_of $leaf A] connect $feed
    foreach iterm $part {
      $iterm connect $leaf_net
    }
  }
}
# the north host sinks hang on a repeater beside the host mux, which would
# otherwise drive their wire of about 1 mm itself: 607.5 fF against its
# 600 fF (run chip-partial-7)
if {[llength $host_north]} {
  lassign [centre_of [list [pin_of [find_inst u_host_clk_mux/u_mux] X]]] x y
  set host_feed [new_cell sg13g2_buf_16 host_north_feed $x $y]
  set host_feed_net [new_clock_net host_north_feed]
  [pin_of $host_feed A] connect $host_net
  [pin_of $host_feed X] connect $host_feed_net
  own_leaf host_north_leaf $host_north $host_feed_net
}

# buffers of the register tree below the trunk, with the depth of each
proc is_buffer {iterm} {
  return [expr {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]}]
}

proc tree_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_buffer $iterm]} {
      set inst [$iterm getInst]
      set output [[pin_of $inst X] getNet]
      lappend found [list $inst $depth]
      if {$output ne "NULL"} {
        lappend found {*}[tree_below $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# leaves are the buffers that drive registers
proc leaves_of {tree} {
  set leaves {}
  foreach entry $tree {
    set inst [lindex $entry 0]
    set output [[pin_of $inst X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc nearest {leaves iterm} {
  lassign [centre_of [list $iterm]] x y
  set best ""
  set best_distance inf
  foreach inst $leaves {
    lassign [centre_of [list [pin_of $inst X]]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set tree [tree_below $trunk_net_2 1]
set leaves [leaves_of $tree]
puts "clock: trunk tree of [llength $tree] buffers, [llength $leaves] leaves"

# srams
# each gets a leaf of its own, at the depth of the nearest leaf and fed from
# the same net, so that it is clocked with the registers around it
set index 0
foreach iterm $sram_pins {
  set neighbour [nearest $leaves $iterm]
  lassign [centre_of [list $iterm]] x y
  set leaf [new_cell [[$neighbour getMaster] getName] clock_leaf_$index $x $y]
  set leaf_net [new_clock_net clock_leaf_$index]
  [pin_of $leaf A] connect [[pin_of $neighbour A] getNet]
  [pin_of $leaf X] connect $leaf_net
  $iterm connect $leaf_net
  incr index
}

# the scan_out latches hang on the net above the leaf nearest to them
own_leaf scan_out_leaf $scan_out_latches [[pin_of [nearest $leaves [lindex $scan_out_latches 0]] A] getNet]

# dac leaves
set dac_feed_reach 400.0
# the data flops and the toggle flop of a lane are nine sinks, one over the
# fanout limit, so a local buffer beside the pads drives two leaves; it is fed
# from the net above the toggle flop's own leaf, so the lane is one level
# deeper than its neighbours, and data and clock leave through one buffer
foreach lane $lanes {
  set toggle [clock_pins_of u_tx_lane$lane/dac_clk*]
  set data [clock_pins_of u_tx_lane$lane/dac_data*]
  if {[llength $toggle] != 1 || [llength $data] != 8} {
    error "lane $lane: expected one toggle flop and eight data flops"
  }
  set driver [[[lindex $toggle 0] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "lane $lane: the toggle flop's clock is not driven by the tree"
  }
  set feed [[pin_of [$driver getInst] A] getNet]
  lassign [centre_of [concat $toggle $data]] x y
  # a feed whose driver stands far from the lane is left to the registers
  # that the builder hung on it: transmit lane 3's feed ran about 1 mm from
  # a buffer in the band to the south-east pads, its flops came up to 0.62 ns
  # after the others, no trim could feed them anew within 800 um, and port
  # skew missed at 0.599 ns (run chip-signoff-14). The lane then takes the
  # net above that driver, through repeaters of its own, one beside the
  # driver and one each 500 um on; it comes early, and the balance pads it
  set feed_driver [$feed getFirstOutput]
  if {$feed_driver ne "NULL" && [string match sg13g2_buf_* [[[$feed_driver getInst] getMaster] getName]]} {
    lassign [centre_of [list $feed_driver]] dx dy
    set reach [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$reach > $dac_feed_reach} {
      set feed [[pin_of [$feed_driver getInst] A] getNet]
      set steps [expr {int(ceil($reach / 500.0))}]
      for {set step 0} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set rx [expr {$dx + ($x - $dx) * $fraction}]
        set ry [expr {$dy + ($y - $dy) * $fraction}]
        set repeater [new_cell sg13g2_buf_16 dac_clock_feed_${lane}_$step $rx $ry]
        set repeater_net [new_clock_net dac_clock_feed_${lane}_$step]
        [pin_of $repeater A] connect $feed
        [pin_of $repeater X] connect $repeater_net
        set feed $repeater_net
      }
      puts [format "clock: dac lane %d fed through %d repeaters from above [[$feed_driver getInst] getName], %.0f um away" \
        $lane $steps $reach]
    }
  }
  set local [new_cell sg13g2_buf_8 dac_clock_local_$lane $x $y]
  set local_net [new_clock_net dac_clock_local_$lane]
  [pin_of $local A] connect $feed
  [pin_of $local X] connect $local_net
  foreach half {0 1} pins [list [concat $toggle [lrange $data 0 3]] [lrange $data 4 7]] {
    lassign [centre_of $pins] x y
    set leaf [new_cell sg13g2_buf_4 dac_clock_leaf_${lane}_$half $x $y]
    set leaf_net [new_clock_net dac_clock_leaf_${lane}_$half]
    [pin_of $leaf A] connect $local_net
    [pin_of $leaf X] connect $leaf_net
    move_to $pins $leaf_net
  }
}

# far sinks and lockup latches
# the builder hangs some registers straight on upper tree nets far from
# their driver, and one of them saw a 160 ps clock slew at typical at the
# end of an 816 um wire (u_capture/kick_wdata[14], run chip-signoff-6). A
# register more than 200 um from its driver gets a leaf of its own beside
# it, and so does a lockup latch among flops, which balance times on its
# own edge
set own_leaves 0
foreach inst [core_tree $trunk_net_2] {
  set output [[pin_of $inst X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  set flops 0
  foreach iterm [$output getITerms] {
    if {[is_sink $iterm] && ![is_partition $iterm] && [[$iterm getMTerm] getName] ne "A_CLK"} {
      lappend sinks $iterm
      if {![is_latch_enable $iterm]} {
        incr flops
      }
    }
  }
  foreach iterm $sinks {
    if {([is_latch_enable $iterm] && $flops) || [distance [pin_of $inst X] $iterm] > 200.0} {
      set leaf_name sink_leaf_[incr own_leaves]
      lassign [location $iterm] x y
      set leaf [new_cell sg13g2_buf_4 $leaf_name $x $y]
      set leaf_net [new_clock_net $leaf_name]
      [pin_of $leaf A] connect $output
      [pin_of $leaf X] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      puts "clock: [[$iterm getInst] getName] on a leaf of its own"
    }
  }
}

# partition clock pins
# a delay cell that balance puts right ahead of a partition drove its pin
# with a 0.55 ns slew at slow, which put 0.23 ns into the partition's own
# insertion that its timing view does not show (run chip-checks-11), so each
# pin gets a strong buffer of its own beside it, and any delay goes ahead of
# that buffer
foreach iterm $partition_pins {
  set index [string range [[$iterm getInst] getName] end end]
  lassign [location $iterm] x y
  set buffer [new_cell sg13g2_buf_16 partition_clock_$index $x $y]
  set buffer_net [new_clock_net partition_clock_$index]
  [pin_of $buffer A] connect [$iterm getNet]
  [pin_of $buffer X] connect $buffer_net
  $iterm disconnect
  $iterm connect $buffer_net
}

# tree buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[pin_of $inst X] getNet]
    if {$output eq "NULL" || ([$output getSigType] eq "CLOCK" && [llength [$output getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
    }
  }
}

# long leaf wires after legalization, then the test clock feeds
detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
set balance_parasitics placement
set balance_root $trunk_net_2
update_parasitics
set groups [balance_groups]
set target [balance_target $groups]
report_groups "after the tree, target [format %.3f $target] ns" $groups
feed_muxes $target
