source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
load_eco_stage 1_cones
set block [ord::get_db_block]
source $project/flow/tfb_chip/balance.tcl
source $eco/cones_data.tcl
set new_register_names [dict create]
foreach entry $eco_new_registers {
  dict set new_register_names [lindex $entry 0] 1
}
set fanout_limit 8

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the next element of a chain: the scan input or latch input that a flop's
# output reaches, directly or through the hold cells of the shift repair
proc next_in_chain {inst} {
  set nets [list [[pin_of $inst Q] getNet]]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set through {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
          return [list [$iterm getInst] [expr {$depth == 0}]]
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
          lappend through [[pin_of [$iterm getInst] X] getNet]
        }
      }
    }
    set nets $through
  }
  return ""
}

# the chain of a top flop, by the partition input latch that ends its segment,
# through the lockup latches between the segment's clock branches;
# every flop on the way is remembered, since the segments run to 2,600 flops
set chain_memo [dict create]
proc chain_of {inst} {
  set visited {}
  set chain ""
  for {set step 0} {$step < 4000} {incr step} {
    if {[dict exists $::chain_memo $inst]} {
      set chain [dict get $::chain_memo $inst]
      break
    }
    lappend visited $inst
    set next [next_in_chain $inst]
    if {$next eq ""} {
      break
    }
    set inst [lindex $next 0]
    if {[regexp {^lockup_(\d)_in$} [$inst getName] -> chain]} {
      break
    }
  }
  foreach flop $visited {
    dict set ::chain_memo $flop $chain
  }
  return $chain
}

# insertion points: two top flops in a row of one chain, on one core_clk leaf,
# the second's scan input on the first's output net, nearest the response
# registers. A new flop between them needs no lockup latch
set centre [centre_of [clock_pins_of u_regmap/rsp_rdata*]]
set best [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] || [dict exists $new_register_names [$inst getName]]} {
    continue
  }
  set next [next_in_chain $inst]
  if {$next eq ""} {
    continue
  }
  lassign $next following direct
  if {!$direct || ![string match sg13g2_sdfrbpq* [[$following getMaster] getName]] ||
      [[pin_of $inst CLK] getNet] ne [[pin_of $following CLK] getNet]} {
    continue
  }
  lassign [centre_of [list [pin_of $inst CLK]]] x y
  set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  set chain [chain_of $inst]
  if {$chain eq ""} {
    continue
  }
  if {![dict exists $best $chain] || $distance < [lindex [dict get $best $chain] 2]} {
    dict set best $chain [list $inst $following $distance]
  }
}
foreach chain {0 1 2 3} {
  if {![dict exists $best $chain]} {
    error "no insertion point in the top segment of chain $chain"
  }
}

# every new flop gets the reset and scan enable of the first flop of its
# insertion point, through a buffer of its own where that net has no load to spare
proc spare_point {net} {
  while {[llength [net_loads $net]] >= $::fanout_limit} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "no load to spare on [$net getName] or its buffer tree"
    }
    set net [[pin_of [$driver getInst] A] getNet]
  }
  return $net
}
proc shared_net {kind source} {
  set name [eco_name $kind]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [pin_of $buffer A] connect [spare_point $source]
  [pin_of $buffer X] connect $net
  return $net
}
set first [lindex [dict get $best 0] 0]
set reset_net [shared_net reset [[pin_of $first RESET_B] getNet]]
set enable_net [shared_net scan_enable [[pin_of $first SCE] getNet]]

# lane N's count goes into chain N, in bit order
foreach chain {0 1 2 3} {
  lassign [dict get $best $chain] previous following
  set link [[pin_of $previous Q] getNet]
  set tail [pin_of $following SCD]
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $chain + $bit}]
    set inst [find_inst "u_regmap/lane_error_count\\\[$index\\\]\$_DFFE_PN0P_"]
    [pin_of $inst RESET_B] connect $reset_net
    [pin_of $inst SCE] connect $enable_net
    [pin_of $inst SCD] connect $link
    set link [[pin_of $inst Q] getNet]
  }
  $tail disconnect
  $tail connect $link
  puts [format "scan: chain %s takes 16 flops between %s and %s, %.0f um from the response registers" \
    $chain [$previous getName] [$following getName] [lindex [dict get $best $chain] 2]]
}

write_db $eco/2_scan.odb
