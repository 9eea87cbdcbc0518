# core_clk latency balance
# the tree builder balances on its own estimate before routing, and at the
# top it left a tail of late branches 0.6 to 1.7 ns behind the mean (run
# chip-checks-1); the same tail reads about a third as long on placement
# parasitics, so the tree is balanced on global routes. Each group of sinks
# (a leaf buffer's registers, a DAC lane, an SRAM, a partition) is moved
# towards one target: an early group gets a delay cell ahead of its head, and
# a late one is fed from a nearby tree net whose arrival suits it

set lanes {0 1 2 3}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc um_to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net never takes its driver's name, since a parasitics reader would take
# the net's nodes for the cell's pins
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

proc move_to {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_pins_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

# a partition's own mean insertion from its clock pin to its registers at
# slow, as the partition's routed timing gave it when its views were written
set insertion_file $::project/build/tfb_channel/views/tfb_channel_insertion.txt
if {![file readable $insertion_file]} {
  error "no partition insertion in $insertion_file"
}
set file [open $insertion_file]
lassign [read $file] insertion_min partition_insertion insertion_max
close $file
if {![string is double -strict $partition_insertion] || $partition_insertion <= 0.0} {
  error "unreadable partition insertion in $insertion_file"
}
puts "partition insertion at slow: $insertion_min to $insertion_max ns, mean $partition_insertion ns"
set balance_tolerance 0.10
# ns per um of a clock wire from a strong buffer, for choosing feeds
set wire_delay 0.0003
set balance_rounds 4
# delay cells are numbered on from any that the design already holds
set clock_delays 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clock|mux)_delay_(\d+)$} [$inst getName] -> kind number]} {
    set clock_delays [expr {max($clock_delays, $number)}]
  }
}
# delays at slow in place, ahead of a tree buffer on global-route parasitics
set delay_cells {
  {sg13g2_dlygate4sd3_1 0.70}
  {sg13g2_dlygate4sd2_1 0.42}
  {sg13g2_dlygate4sd1_1 0.30}
  {sg13g2_buf_2 0.16}
}

proc is_tree_cell {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])}]
}

proc is_partition {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "tfb_channel"}]
}

proc is_sink {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK} || ([is_partition $iterm] && [$iterm isInputSignal])}]
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm]} {
      return 1
    }
  }
  return 0
}

proc location {iterm} {
  if {[is_partition $iterm]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return [centre_of [list $iterm]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# a lockup latch opens on the falling edge, which reaches it about 0.8 ns
# after the rising edge at slow, since the clock pad and the tree's buffers
# fall slower than they rise (lockup_2_in in run chip-checks-11), so a latch
# is timed on its own edge and balanced apart from the flops beside it
proc is_latch_enable {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "GATE_N"}]
}

# the rising edge's arrival at a pin
proc tree_arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# a sink's arrival on the edge that clocks it, counted from that edge at
# the source; a partition's is taken on to its registers
proc arrival {iterm} {
  if {[is_latch_enable $iterm]} {
    set value [get_property [sta_pin $iterm] arrival_max_fall]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no clock arrival at [[$iterm getInst] getName]/GATE_N"
    }
    set clocks [get_property [sta_pin $iterm] clocks]
    if {![llength $clocks]} {
      error "no clock at [[$iterm getInst] getName]/GATE_N"
    }
    return [expr {$value - [get_property [lindex $clocks 0] period] / 2.0}]
  }
  set value [tree_arrival $iterm]
  if {[is_partition $iterm]} {
    set value [expr {$value + $::partition_insertion}]
  }
  return $value
}

proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_tree_cell $iterm]} {
      set output [[pin_of [$iterm getInst] X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } elseif {[is_sink $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# every cell of the core tree below the trunk, with the pins that it drives
proc core_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_tree_cell $iterm]} {
      set inst [$iterm getInst]
      lappend found $inst
      set output [[pin_of $inst X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[core_tree $output]
      }
    }
  }
  return $found
}

# the tree's cells and the trunk's repeaters, which are the only early nets
# near the sinks under the north pads
proc feed_candidates {} {
  if {$::balance_root ne $::trunk_net_2} {
    return [core_tree $::balance_root]
  }
  return [concat [lmap name {clock_trunk_0 clock_trunk_1 clock_trunk_2} {find_inst $name}] [core_tree $::trunk_net_2]]
}

# groups that the balance fed from the trunk above the core tree, through
# delay cells: the scan_out latches' leaf and a lockup latch's leaf. Left
# out of the measure below the tree, they were never trimmed on the routed
# design and lay 0.8 ns ahead of the other sinks at slow (run chip-checks-12)
proc early_fed {net} {
  if {![info exists ::trunk_net_2] || $net ne $::trunk_net_2} {
    return {}
  }
  set found {}
  foreach name {clock_trunk_0 clock_trunk_1} {
    set trunk [find_inst $name]
    foreach iterm [[[pin_of $trunk X] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[is_tree_cell $iterm] && ![string match clock_trunk_* [$inst getName]]} {
        lappend found $inst
        set output [[pin_of $inst X] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[core_tree $output]
        }
      }
    }
  }
  return $found
}

# heads: the input pin that a group's balance acts on, with its sinks
proc heads_below {net} {
  set heads {}
  foreach inst [concat [core_tree $net] [early_fed $net]] {
    set name [$inst getName]
    if {[string match test_clock_* $name] || [string match dac_clock_leaf_* $name] || [string match mux_delay_* $name]} {
      continue
    }
    set output [[pin_of $inst X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[string match dac_clock_local_* $name] || [string match partition_clock_* $name]} {
      lappend heads [list [pin_of $inst A] [sinks_below $output]]
      continue
    }
    # partitions are balanced each at its own pin, and registers that share
    # a net with them follow them; a latch among flops is balanced at its own
    # pin too
    set direct {}
    set partitions {}
    set latches {}
    foreach iterm [$output getITerms] {
      if {[is_partition $iterm]} {
        lappend partitions $iterm
      } elseif {[is_sink $iterm] && [is_latch_enable $iterm]} {
        lappend latches $iterm
      } elseif {[is_sink $iterm]} {
        lappend direct $iterm
      }
    }
    if {![llength $direct] && ![llength $partitions]} {
      set direct $latches
      set latches {}
    }
    foreach iterm [concat $partitions $latches] {
      lappend heads [list $iterm [list $iterm]]
    }
    if {[llength $direct] && ![llength $partitions]} {
      lappend heads [list [pin_of $inst A] $direct]
    }
  }
  return $heads
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc insert_ahead {head master name} {
  lassign [location $head] x y
  set cell [new_cell $master $name $x $y]
  set net [new_clock_net $name]
  set feed [$head getNet]
  $head disconnect
  [pin_of $cell A] connect $feed
  [pin_of $cell X] connect $net
  $head connect $net
}

# takes out the delay cell right ahead of a head, if there is one
proc remove_delay {head {prefix clock_delay}} {
  set driver [[$head getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${prefix}_* [[$driver getInst] getName]] || [load_count [$head getNet]] != 1} {
    return 0
  }
  set cell [$driver getInst]
  set net [$head getNet]
  set feed [[pin_of $cell A] getNet]
  $head disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $head connect $feed
  return 1
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a cell's output arrival; where the trims have measured the tree before
# their edits, only the measured cells are candidates, since the timer is not
# queried again on the edited design
proc out_arrival {inst} {
  if {[info exists ::arrival_cache]} {
    if {[dict exists $::arrival_cache [$inst getName]]} {
      return [dict get $::arrival_cache [$inst getName]]
    }
    return ""
  }
  return [get_property [sta_pin [pin_of $inst X]] arrival_max_rise]
}

# a tree net of the right arrival near a pin, or "" if none. A leaf of one
# sink (sink_leaf_*, a buf_4) feeds nothing else: the balance on global
# routes hung seven heads on lockup_1_in's leaf (run chip-route-16), which
# then drove 142 fF and gave the latch a clock slew of 156 ps at typical
# against 150 ps (run chip-route-18). The repeaters of a dac lane's own feed
# (clock.tcl) serve that lane alone
proc feed_for {iterm wanted exclude reach} {
  set best ""
  set best_distance inf
  set fallback ""
  set fallback_error inf
  foreach inst [feed_candidates] {
    if {$inst in $exclude || [string match test_clock_* [$inst getName]] || [string match dac_clock_leaf_* [$inst getName]] ||
        [string match dac_clock_feed_* [$inst getName]] ||
        [string match partition_clock_* [$inst getName]] || [string match sink_leaf_* [$inst getName]] ||
        ([info exists ::arrival_cache] && [regexp {^(clock|mux)_delay_} [$inst getName]])} {
      continue
    }
    set output [[pin_of $inst X] getNet]
    if {$output eq "NULL" || [load_count $output] >= 8} {
      continue
    }
    # in the trims a leaf that clocks registers feeds no other group: two
    # leaves hung on clkbuf_leaf_64's net landed 0.64 ns after their goal
    # (second trim pass of run chip-route-19)
    if {[info exists ::arrival_cache] && [drives_sinks $output]} {
      continue
    }
    set gap [distance [pin_of $inst X] $iterm]
    if {$gap > $reach} {
      continue
    }
    set out [out_arrival $inst]
    if {$out eq ""} {
      continue
    }
    set estimate [expr {$out + $::wire_delay * $gap}]
    set error [expr {abs($estimate - $wanted)}]
    if {$error <= $::balance_tolerance / 2 && $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
    if {$error < $fallback_error} {
      set fallback $inst
      set fallback_error $error
    }
  }
  if {$best ne "" || $reach < 1e6} {
    return $best
  }
  return $fallback
}


# the nearest tree net whose arrival, with its wire, is at most the wanted one
# and at most the early window before it, and its distance
set early_window 3.5
proc early_feed {iterm wanted reach {exclude {}}} {
  set feed ""
  set best_distance inf
  foreach candidate [feed_candidates] {
    set candidate_name [$candidate getName]
    if {$candidate in $exclude || [string match test_clock_* $candidate_name] || [string match dac_clock_leaf_* $candidate_name] ||
        [string match dac_clock_feed_* $candidate_name] ||
        [string match partition_clock_* $candidate_name] || [string match sink_leaf_* $candidate_name] ||
        [string match clock_delay_* $candidate_name] || [string match mux_delay_* $candidate_name]} {
      continue
    }
    set output [[pin_of $candidate X] getNet]
    if {$output eq "NULL" || [load_count $output] >= 8 || ([info exists ::arrival_cache] && [drives_sinks $output])} {
      continue
    }
    set gap [distance [pin_of $candidate X] $iterm]
    set out [out_arrival $candidate]
    if {$out eq ""} {
      continue
    }
    set early [expr {$out + $::wire_delay * $gap}]
    if {$early <= $wanted && $early >= $wanted - $::early_window && $gap < $best_distance && $gap <= $reach} {
      set feed $candidate
      set best_distance $gap
    }
  }
  return [list $feed $best_distance]
}

# delay cells ahead of a pin, for about the given delay
proc pad_ahead {pin need prefix} {
  foreach entry $::delay_cells {
    lassign $entry master delay
    while {$need >= $delay - 0.05} {
      insert_ahead $pin $master ${prefix}_[incr ::clock_delays]
      set need [expr {$need - $delay}]
    }
  }
}

# parasitics of the stage, after an edit of the tree
# on global routes the design is routed afresh for each measure, allowing
# congestion, since that takes 20 s at the top; an incremental route of these
# edits stopped with a segmentation fault, and repair after it on an
# inconsistent parasitics state (EST-0104)
proc update_parasitics {} {
  if {$::balance_parasitics eq "global_routing"} {
    detailed_placement
    global_route -allow_congestion -congestion_iterations 5
    estimate_parasitics -global_routing
  } else {
    detailed_placement
    estimate_parasitics -placement
  }
}

proc balance_groups {} {
  set groups {}
  foreach head [heads_below $::balance_root] {
    lassign $head pin sinks
    lappend groups [list $pin [mean_arrival $sinks] [llength $sinks]]
  }
  return $groups
}

proc report_groups {label groups} {
  set means [lmap group $groups {lindex $group 1}]
  set weights [lmap group $groups {lindex $group 2}]
  set bins [dict create]
  foreach mean $means weight $weights {
    dict incr bins [format %.1f [expr {floor($mean * 10) / 10.0}]] $weight
  }
  puts [format "balance: %s, %d groups from %.3f to %.3f ns" $label [llength $groups] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  puts "balance: sinks by arrival [join [lmap bin [lsort -real [dict keys $bins]] {set _ "$bin:[dict get $bins $bin]"}] { }]"
}

# the target is the arrival below which nine tenths of the sinks lie, and
# at least the latest partition's
proc balance_target {groups} {
  set total 0
  foreach group $groups {
    incr total [lindex $group 2]
  }
  set count 0
  set target 0.0
  foreach group [lsort -real -index 1 $groups] {
    lassign $group pin mean weight
    incr count $weight
    if {$count >= 0.9 * $total} {
      set target $mean
      break
    }
  }
  foreach group $groups {
    lassign $group pin mean
    if {[is_partition $pin]} {
      set target [expr {max($target, $mean)}]
    }
  }
  return $target
}

# the scan_out lockup latches launch on the falling edge into the output
# pad and the 10 pF board load; with the latches 0.5 ns ahead of the mean,
# the shift budget at slow left 1.13 ns (run chip-checks-11), so their leaf
# is brought in a little ahead of the target and stays within the spread of
# the other sinks
set scan_out_lead 0.15
proc goal_of {pin target} {
  if {[[$pin getInst] getName] eq "scan_out_leaf"} {
    return [expr {$target - $::scan_out_lead}]
  }
  return $target
}

proc balance_tree {} {
  set added 0
  set moved 0
  update_parasitics
  set groups [balance_groups]
  set target [balance_target $groups]
  report_groups "before, target [format %.3f $target] ns" $groups
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    foreach group $groups {
      lassign $group pin mean
      set error [expr {$mean - [goal_of $pin $target]}]
      if {abs($error) <= $::balance_tolerance} {
        continue
      }
      if {$error < 0} {
        foreach entry $::delay_cells {
          lassign $entry master delay
          if {$delay <= -$error + 0.03} {
            insert_ahead $pin $master clock_delay_[incr ::clock_delays]
            incr added
            break
          }
        }
      } elseif {[remove_delay $pin]} {
        incr added -1
      } elseif {$error > 0.3} {
        # the head's own delay to its sinks stays; only its feed changes
        set own [expr {$mean - [tree_arrival $pin]}]
        set target_here [goal_of $pin $target]
        set feed [feed_for $pin [expr {$target_here - $own}] [list [$pin getInst]] 250]
        if {$feed ne "" && [[pin_of $feed X] getNet] ne [$pin getNet]} {
          $pin disconnect
          $pin connect [[pin_of $feed X] getNet]
          incr moved
        } else {
          # else an earlier net nearby, with delay cells for the rest
          set reach [expr {[feeds_latch $pin] ? inf : 800}]
          lassign [early_feed $pin [expr {$target_here - $own}] $reach [list [$pin getInst]]] feed gap
          if {$feed ne "" && [[pin_of $feed X] getNet] ne [$pin getNet]} {
            $pin disconnect
            $pin connect [[pin_of $feed X] getNet]
            incr moved
            pad_ahead $pin [expr {$target_here - $own - [get_property [sta_pin [pin_of $feed X]] arrival_max_rise] - $::wire_delay * $gap}] clock_delay
          }
        }
      }
    }
    update_parasitics
    set groups [balance_groups]
    report_groups "round $round" $groups
  }
  # a repeater left without loads by a new feed is taken out, since the
  # router stops on a net that has a driver and no guide (DRT-0222)
  set removed [remove_unloaded [lmap inst [feed_candidates] {$inst getName}]]
  puts "balance: $added delay cells, $moved groups fed anew, $removed cells without loads taken out"
  return $target
}

# test clock inputs of the lane and host clock muxes
# in shift the lanes and the host link are clocked through their muxes and
# their own trees, so each mux is fed from the core tree at the arrival that
# brings its registers to the target. The delay of the mux and of its own
# tree is read on the functional input; the median over its registers
# leaves out the falling-edge ones
proc feed_muxes {target} {
  foreach mux [lmap lane $::lanes {find_inst u_adc_clk_mux$lane/u_mux}] {
    lappend muxes $mux
  }
  lappend muxes [find_inst u_host_clk_mux/u_mux]
  set fed {}
  foreach mux $muxes {
    set iterm [pin_of $mux A1]
    set sinks [sinks_below [[pin_of $mux X] getNet]]
    set own [expr {[median [lmap sink $sinks {arrival $sink}]] - [arrival [pin_of $mux A0]]}]
    set name test_clock_[string map {/ _} [$mux getName]]
    set leaf [[ord::get_db_block] findInst $name]
    if {$leaf eq "NULL"} {
      lassign [location $iterm] x y
      set leaf [new_cell sg13g2_buf_8 $name $x $y]
      set leaf_net [new_clock_net $name]
      [pin_of $leaf X] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
    }
    # the nearest tree net that is early enough, with delay cells to make up
    # the rest, since a far feed brings a long wire of unknown delay
    set wanted [expr {$target - $own - 0.15}]
    lassign [early_feed $iterm $wanted inf] feed best_distance
    if {$feed eq ""} {
      set feed [find_inst clkbuf_regs_0_]
      set best_distance [distance [pin_of $feed X] $iterm]
      puts "balance: no tree net early enough for [$mux getName], fed from the root of the register tree"
    }
    while {[set net [[pin_of $leaf A] getNet]] ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
           [string match mux_delay_* [[$driver getInst] getName]]} {
      set cell [$driver getInst]
      [pin_of $leaf A] disconnect
      [pin_of $leaf A] connect [[pin_of $cell A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    [pin_of $leaf A] disconnect
    [pin_of $leaf A] connect [[pin_of $feed X] getNet]
    pad_ahead [pin_of $leaf A] [expr {$wanted - [get_property [sta_pin [pin_of $feed X]] arrival_max_rise] - $::wire_delay * $best_distance}] mux_delay
    puts [format "balance: %s fed from %s at %.3f ns, its own tree and mux %.3f ns, target %.3f ns" \
      [$mux getName] [$feed getName] [get_property [sta_pin [pin_of $feed X]] arrival_max_rise] $own $target]
    lappend fed [list $mux $own [pin_of $leaf A]]
  }

  # the wire to a far feed is only estimated above, so the arrival at each
  # test input is measured and its delay cells trimmed
  for {set round 0} {$round < 3} {incr round} {
    update_parasitics
    foreach entry $fed {
      lassign $entry mux own leaf_input
      set error [expr {[arrival [pin_of $mux A1]] - ($target - $own)}]
      puts [format "balance: round %d, %s test input %+.3f ns from its target" $round [$mux getName] $error]
      if {$error < -$::balance_tolerance} {
        pad_ahead $leaf_input [expr {-$error}] mux_delay
      } elseif {$error > $::balance_tolerance} {
        remove_delay $leaf_input mux_delay
      }
    }
  }
}

# dac data pins
# the data pads of a lane span about 740 um, so the pins nearest the lane's
# flops lead the farthest by up to 1.4 ns (lane 2 in run chip-checks-1) and
# eat the hold side of the window; a pin that leads the lane's latest by more
# than 0.4 ns gets delay cells ahead of its pad, up to 0.2 ns short of it
proc pad_dac_data {} {
  set padded 0
  foreach lane $::lanes {
    set inputs {}
    foreach port [get_ports dac_data$lane*] {
      lappend inputs [pin_of [find_inst [pad_of [get_full_name $port]]] c2p]
    }
    set arrivals {}
    foreach input $inputs {
      set pin [sta_pin $input]
      lappend arrivals [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach input $inputs value $arrivals {
      set need [expr {$latest - 0.2 - $value}]
      if {$need < 0.2} {
        continue
      }
      foreach entry $::delay_cells {
        lassign $entry master delay
        while {$need >= $delay - 0.03} {
          lassign [location $input] x y
          set cell [new_cell $master dac_delay_$padded $x $y]
          set net [odb::dbNet_create [ord::get_db_block] dac_delay_${padded}_net]
          set feed [$input getNet]
          $input disconnect
          [pin_of $cell A] connect $feed
          [pin_of $cell X] connect $net
          $input connect $net
          set need [expr {$need - $delay}]
          incr padded
        }
      }
    }
  }
  puts "balance: $padded delay cells ahead of the dac data pads"
}

# trims on extracted parasitics after detailed routing
# the global-route measure leaves the routed tree off by up to 0.6 ns (the
# partitions spread over 4.05 to 4.67 ns and one leaf at 5.14 ns at slow in
# run chip-route-5), so the routed, extracted design gets one round of
# corrections, with no measure after it: an early group gets delay cells for
# its error, and a late one a nearer feed; the design is routed again after

# a late head gets a nearby net of the right arrival, or an earlier one with
# delay cells for the rest
# a latch opens on the falling edge, which reaches it 0.7 ns after the rising
# edge at slow, so its leaf needs a net that much earlier than the flops
# around it, and may take one as far off as the trunk: the scan_out latches'
# leaf in the north-east corner, and each partition's input latch beside
# its scan_in pin, where lockup_0_in stood 0.80 ns late after the first trims
# with no net early enough within 800 um (run chip-route-18)
proc feeds_latch {pin} {
  if {[is_latch_enable $pin]} {
    return 1
  }
  set output [[[$pin getInst] findITerm X] getNet]
  if {[[$pin getMTerm] getName] ne "A" || $output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[is_latch_enable $iterm]} {
      return 1
    }
  }
  return 0
}

# a register or latch is fed anew only from a net within 200 um of it, the
# reach within which the tree hangs a sink on a net without a leaf of its own
# (clock.tcl); only a latch's leaf may reach as far as the trunk. Hung bare
# on the host tree's root 1,717 um away, a lockup latch's clock pin had a
# slew of 2.37 ns at typical against 150 ps, and its wire loaded the root
# with 0.95 pF (run clean-build-8)
set sink_reach 200.0
proc refeed {pin mean goal at_pin} {
  set own [expr {$mean - $at_pin}]
  set bare [expr {[is_sink $pin] && ![is_partition $pin]}]
  set near [expr {$bare ? $::sink_reach : 250}]
  set feed [feed_for $pin [expr {$goal - $own}] [list [$pin getInst]] $near]
  if {$feed ne "" && [[pin_of $feed X] getNet] ne [$pin getNet]} {
    $pin disconnect
    $pin connect [[pin_of $feed X] getNet]
    puts [format "balance: %s fed anew from %s nearby" [[$pin getInst] getName] [$feed getName]]
    return 1
  }
  # a latch's leaf may reach as far as the trunk for a net early enough
  if {$bare} {
    set reach $::sink_reach
  } elseif {[feeds_latch $pin]} {
    set reach inf
  } else {
    set reach 800
  }
  lassign [early_feed $pin [expr {$goal - $own}] $reach [list [$pin getInst]]] feed gap
  if {$feed ne "" && [[pin_of $feed X] getNet] ne [$pin getNet]} {
    set early [expr {[out_arrival $feed] + $::wire_delay * $gap}]
    $pin disconnect
    $pin connect [[pin_of $feed X] getNet]
    pad_ahead $pin [expr {$goal - $own - $early}] clock_delay
    puts [format "balance: %s fed anew from %s, %.0f um away" [[$pin getInst] getName] [$feed getName] $gap]
    return 1
  }
  puts [format "balance: %s stays late, with no tree net early enough within %s um" [[$pin getInst] getName] $reach]
  return 0
}

# tree cells whose output drives nothing, after a refeed, are taken out; the
# cells are named, since a trim may have taken one out already
proc remove_unloaded {names} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach cell $names {
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set output [[pin_of $inst X] getNet]
      if {$output eq "NULL" || [load_count $output] == 0} {
        puts "balance: $cell drives nothing and is taken out"
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# measure a tree before any edit: its groups, each with its head's own
# arrival, and the output arrival of each of its cells
proc measure_tree {} {
  foreach inst [feed_candidates] {
    dict set ::arrival_cache [$inst getName] [get_property [sta_pin [pin_of $inst X]] arrival_max_rise]
  }
  set groups {}
  foreach group [balance_groups] {
    lassign $group pin mean weight
    lappend groups [list $pin $mean $weight [tree_arrival $pin]]
  }
  return $groups
}

# the top's SRAMs are clocked ahead of the target on the routed chip. Their
# read takes 6.76 ns of the 8.50 ns cycle at slow, and the registers that
# take the excitation table's word stand up to 1 mm away, so the read paths
# missed setup by up to 0.108 ns with the SRAM's leaf on the target; every
# input of the three SRAMs had 4.66 ns or more to spare (run chip-route-16).
# An earlier clock at an SRAM eases hold at its inputs, and its word reaches
# the next registers no sooner than 2 ns after the edge even at fast. The
# lead counts against the core_clk skew limit of 0.7 ns, and with 0.3 ns the
# capture SRAM's clock was the chip's earliest sink (run chip-route-19), so
# the lead covers the table's miss and no more
set sram_lead 0.15
proc drives_sram {pin} {
  if {[[$pin getMTerm] getName] eq "A_CLK"} {
    return 1
  }
  if {[[$pin getMTerm] getName] ne "A"} {
    return 0
  }
  set output [[[$pin getInst] findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      return 1
    }
  }
  return 0
}

proc trim_tree {label groups} {
  set cells [lmap inst [feed_candidates] {$inst getName}]
  set target [balance_target_trim $groups]
  report_groups "$label extracted, target [format %.3f $target] ns" $groups
  set padded 0
  set moved 0
  foreach group $groups {
    lassign $group pin mean weight at_pin
    set goal [expr {[goal_of $pin $target] - ([drives_sram $pin] ? $::sram_lead : 0.0)}]
    set error [expr {$mean - $goal}]
    if {abs($error) > $::trim_tolerance} {
      puts [format "balance: %s %s %+.3f ns from its goal" $label [[$pin getInst] getName] $error]
    }
    if {$error < -$::trim_tolerance} {
      pad_ahead $pin [expr {-$error}] clock_delay
      incr padded
    } elseif {$error > $::trim_tolerance} {
      if {[shorten_delay $pin $error]} {
        incr padded -1
      } elseif {$error > $::refeed_threshold} {
        incr moved [refeed $pin $mean $goal $at_pin]
      }
    }
  }
  set removed [remove_unloaded $cells]
  puts "balance: $label trim, $padded groups padded, $moved fed anew, $removed cells without loads taken out"
  return $target
}

# on extracted parasitics the target is the arrival below which nine tenths
# of the sinks lie, and only groups more than the trim tolerance from it are
# corrected. With the median as the target, the late groups were fed anew:
# those landed up to 0.38 ns from their goal, and moved the groups that
# shared their old or new feed by as much, while groups padded with delay
# cells mostly landed within 0.06 ns (second trim pass of run chip-route-19).
# Most corrections are therefore delay cells
set trim_tolerance 0.15
set trim_quantile 0.9
# a late group is fed anew only beyond this, since a new feed's wire is only
# estimated
set refeed_threshold 0.25
proc balance_target_trim {groups} {
  set total 0
  foreach group $groups {
    incr total [lindex $group 2]
  }
  set count 0
  foreach group [lsort -real -index 1 $groups] {
    lassign $group pin mean weight
    incr count $weight
    if {$count >= $::trim_quantile * $total} {
      return $mean
    }
  }
  return [lindex [lsort -real -index 1 $groups] end 1]
}

# a late head loses the delay cell right ahead of it; where that cell gave
# more than the head is late, a smaller one takes its place, since a whole
# cell of up to 0.7 ns would leave the head early by more than it was late
proc shorten_delay {pin error} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set delay [delay_of [[[$driver getInst] getMaster] getName]]
  if {![remove_delay $pin]} {
    return 0
  }
  if {$delay - $error > $::trim_tolerance} {
    pad_ahead $pin [expr {$delay - $error}] clock_delay
  }
  return 1
}

# test clock inputs in shift: the median arrival over each mux's registers
# is brought to the core tree's target by the delay cells ahead of its test
# clock leaf
proc measure_muxes {target} {
  set muxes [concat [lmap lane $::lanes {find_inst u_adc_clk_mux$lane/u_mux}] [list [find_inst u_host_clk_mux/u_mux]]]
  set measured {}
  foreach mux $muxes {
    set sinks [sinks_below [[pin_of $mux X] getNet]]
    set leaf [find_inst test_clock_[string map {/ _} [$mux getName]]]
    lappend measured [list $mux $leaf [expr {[median [lmap sink $sinks {arrival $sink}]] - $target}] [arrival [pin_of $leaf A]]]
  }
  return $measured
}

proc trim_muxes {measured} {
  foreach entry $measured {
    lassign $entry mux leaf error at_leaf
    puts [format "balance: %s registers %+.3f ns from the target on extracted parasitics" [$mux getName] $error]
    if {$error < -$::trim_tolerance} {
      pad_ahead [pin_of $leaf A] [expr {-$error}] mux_delay
    }
    # a late feed loses delay cells ahead of its leaf while that brings it
    # nearer the target
    while {$error > $::trim_tolerance} {
      set driver [[[pin_of $leaf A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match mux_delay_* [[$driver getInst] getName]]} {
        break
      }
      set delay [delay_of [[[$driver getInst] getMaster] getName]]
      if {$error - $delay < -$::trim_tolerance} {
        break
      }
      remove_delay [pin_of $leaf A] mux_delay
      set error [expr {$error - $delay}]
    }
    # still late: an earlier net of the core tree feeds the leaf, with delay
    # cells for the rest
    if {$error > $::trim_tolerance} {
      set wanted [expr {$at_leaf - $error}]
      lassign [early_feed [pin_of $leaf A] $wanted inf] feed gap
      if {$feed ne ""} {
        [pin_of $leaf A] disconnect
        [pin_of $leaf A] connect [[pin_of $feed X] getNet]
        pad_ahead [pin_of $leaf A] [expr {$wanted - [out_arrival $feed] - $::wire_delay * $gap}] mux_delay
        puts [format "balance: %s test clock fed anew from %s" [$mux getName] [$feed getName]]
      } else {
        puts [format "balance: %s stays %+.3f ns late" [$mux getName] $error]
      }
    }
  }
}

proc delay_of {master} {
  foreach entry $::delay_cells {
    if {[lindex $entry 0] eq $master} {
      return [lindex $entry 1]
    }
  }
  return 0.0
}

# a leaf over the fanout limit of 8 gets a second leaf beside it, on the same
# feed, for the half of its sinks farthest from it
proc split_leaves {} {
  set split 0
  foreach inst [feed_candidates] {
    set output [[pin_of $inst X] getNet]
    if {$output eq "NULL" || [load_count $output] <= 8} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm [distance [pin_of $inst X] $iterm]]
      }
    }
    set sinks [lsort -real -index 1 $sinks]
    set far [lmap entry [lrange $sinks [expr {[llength $sinks] / 2}] end] {lindex $entry 0}]
    lassign [centre_of $far] x y
    set name [$inst getName]_split
    set leaf [new_cell [[$inst getMaster] getName] $name $x $y]
    set net [new_clock_net $name]
    [pin_of $leaf A] connect [[pin_of $inst A] getNet]
    [pin_of $leaf X] connect $net
    move_to $far $net
    puts "balance: [$inst getName] drove [llength $sinks] pins; $name takes [llength $far] of them"
    incr split
  }
  return $split
}
