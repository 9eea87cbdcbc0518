# scan order on a stitched and routed chip, sourced by flow/eco.tcl (EDIT)
# in stage 5_8_scan of commit 43a73f1; the flow no longer runs it, since the
# stitcher (flow/scan_stitch.tcl) orders the flops itself
# a rising-edge synchronizer's first stage that stands ahead of its branch's
# falling-edge flops moves behind them. The scan inputs of three flops are
# handed round: the first falling-edge flop takes the synchronizer's input
# net, the synchronizer takes the last falling-edge flop's output net, and
# the first rising-edge flop after them takes the synchronizer's output net.
# Repair buffers on those nets stay where they are
set order_block [ord::get_db_block]

# the root of a flop's clock through the tree's buffers and inverters, and
# the edge that the flop takes from it
proc order_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net $edge]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } elseif {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list $net $edge]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the next scan input on a net, through repair buffers
proc order_next {net seen} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen $inst]} {
      continue
    }
    if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1") ||
        ($pin eq "scan_in" && $master eq "tfb_channel")} {
      return $inst
    }
    if {$pin eq "A" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
      set found [order_next [[$inst findITerm X] getNet] $seen]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc order_chain {net} {
  set chain {}
  set seen {}
  while {1} {
    set next [order_next $net $seen]
    if {$next eq ""} {
      return $chain
    }
    dict set seen $next 1
    lappend chain $next
    if {[[$next getMaster] getName] eq "tfb_channel"} {
      set net [[$next findITerm scan_out] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      return $chain
    }
  }
}

proc order_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

set order_moved 0
foreach n {0 1 2 3} {
  set head [[[$order_block findInst [pad_of scan_in\[$n\]]] findITerm p2c] getNet]
  set chain [order_chain $head]
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set sync [lindex $chain $i]
    set first [lindex $chain [expr {$i + 1}]]
    if {![order_flop $sync] || ![order_flop $first]} {
      continue
    }
    lassign [order_branch $sync] sync_root sync_edge
    lassign [order_branch $first] first_root first_edge
    if {$sync_root ne $first_root || $sync_edge ne "rise" || $first_edge ne "fall"} {
      continue
    }
    if {![string match *stage1* [$sync getName]]} {
      error "scan_order: chain $n takes falling-edge [$first getName] after rising-edge [$sync getName], which is no synchronizer's first stage"
    }
    # the last falling-edge flop of the run, and the rising-edge flop after it
    set j [expr {$i + 1}]
    while {$j + 1 < [llength $chain]} {
      set next [lindex $chain [expr {$j + 1}]]
      if {![order_flop $next] || [order_branch $next] ne [list $first_root fall]} {
        break
      }
      incr j
    }
    set last [lindex $chain $j]
    set rising [lindex $chain [expr {$j + 1}]]
    if {$rising eq "" || ![order_flop $rising] || [order_branch $rising] ne [list $first_root rise]} {
      error "scan_order: chain $n has no rising-edge flop of its branch after [$last getName] to put [$sync getName] before"
    }
    set into_sync [[$sync findITerm SCD] getNet]
    set into_first [[$first findITerm SCD] getNet]
    set into_rising [[$rising findITerm SCD] getNet]
    foreach {inst net} [list $first $into_sync $sync $into_rising $rising $into_first] {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
    }
    puts "scan_order: chain $n: [$sync getName] moved from before [$first getName] to between [$last getName] and [$rising getName]"
    incr order_moved
    set chain [order_chain $head]
  }
}
puts "scan_order: $order_moved synchronizer first stages moved behind their branch's falling-edge flops"
