# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL set and, for a
# bad case, CASE naming a script under tests/cases that edits the design first
set level $::env(LEVEL)
set project [file normalize [file dirname [info script]]/..]
set build $project/build/$level
set database 3_place
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $build/$database.odb
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo 20.0
set faults {}
set checked 0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fault {text} {
  global faults
  lappend faults $text
}

proc check {name condition text} {
  global checked
  incr checked
  if {!$condition} {
    fault "$name: $text"
  }
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  error "no pad on $port"
}

# the edge of the outline that a pin lies on
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best {}
  set nearest inf
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

# routing layers
# signals end at the level's top layer, which the flow keeps in the database
set top_layer [expr {$level eq "tfb_channel" ? "Metal5" : "TopMetal2"}]
set top [$block getMaxRoutingLayer]
set bottom [$block getMinRoutingLayer]
check routing [expr {$top > 0 && [[$tech findRoutingLayer $top] getName] eq $top_layer}] \
  "signal routing must end on $top_layer"
check routing [expr {$bottom >= 1 && $bottom <= $top}] "signal routing must start at Metal1 or above"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer TopMetal2] getRoutingLevel]} {
        fault "routing: supply shape of [$net getName] on [$layer getName]"
      }
    }
  }
}

# placement and keep-outs
set srams [insts_of RM_IHPSG13_1P_*]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    fault "placement: [$inst getName] is not placed"
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set keepouts {}
set grow [expr {int([ord::microns_to_dbu $halo]) - 10}]
foreach sram $srams {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] [$sram getName]]
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fault "keep-out: [$inst getName] lies within $halo um of $name"
    }
  }
}
incr checked

# utilization over the core less the macros and the srams' halos
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set reach [expr {[string match RM_* [[$inst getMaster] getName]] ? $halo : 0.0}]
    set x0 [expr {max([um [$box xMin]] - $reach, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $reach, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $reach, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $reach, [um [$core yMax]])}]
    set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set placed [expr {$cell_area / $free}]
puts [format "utilization: %.1f%% in %s" [expr {100 * $placed}] $database]
check utilization [expr {$placed <= 0.70}] [format "%.1f%% in %s, above 70%%" [expr {100 * $placed}] $database]

if {$level eq "tfb_channel"} {
  # starting utilization, from the floorplan's cell area
  set file [open $build/reports/floorplan.txt]
  set figures [read $file]
  close $file
  regexp {cell_area_um2 (\S+)} $figures -> start_area
  set start [expr {$start_area / $free}]
  puts [format "utilization: %.1f%% at the floorplan" [expr {100 * $start}]]
  check utilization [expr {abs($start - 0.53) <= 0.01}] \
    [format "%.1f%% at the floorplan, not 53%%" [expr {100 * $start}]]

  # strip size
  check outline [expr {abs([um [$die dx]] - 1700) <= 50 && [um [$die dy]] <= 800}] \
    [format "%.0f x %.0f um, not a strip of about 1700 um by at most 800 um" [um [$die dx]] [um [$die dy]]]

  # srams: history and coefficient on the south edge mirrored, estimator on
  # the north edge upright, so that every sram's pins face the logic band
  check srams [expr {[llength $srams] == 3}] "[llength $srams] srams, not 3"
  foreach sram $srams {
    set box [$sram getBBox]
    set orientation [$sram getOrient]
    if {[string match *estimator* [$sram getName]]} {
      check orientation [expr {[$box yMax] == [$core yMax] && $orientation eq "R0"}] \
        "[$sram getName] must lie on the north edge, R0, not $orientation"
    } else {
      check orientation [expr {[$box yMin] == [$core yMin] && $orientation eq "MX"}] \
        "[$sram getName] must lie on the south edge, MX, not $orientation"
    }
  }

  # pin sides: clock in the middle of the south edge, kicks east, the rest
  # west; supplies on TopMetal1 alone
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          check pins [expr {[[$box getTechLayer] getName] eq "TopMetal1"}] \
            "$name has a pin on [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    set side [side_of $bterm]
    if {$name eq "core_clk"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
      check pins [expr {$side eq "south" && [um $offset] <= 60}] "core_clk must sit mid-south, is $side"
    } elseif {[string match kick_* $name]} {
      check pins [expr {$side eq "east"}] "$name must be east, is $side"
    } else {
      check pins [expr {$side eq "west"}] "$name must be west, is $side"
    }
  }
} else {
  # partitions: u_ch0 and u_ch1 R0 north of the band, u_ch2 and u_ch3 MX
  # south of it, at most 40 um apart within each pair
  set partitions {}
  foreach n {0 1 2 3} {
    set inst [$block findInst u_ch$n]
    check partitions [expr {$inst ne "NULL"}] "u_ch$n is missing"
    lappend partitions $inst
  }
  foreach inst $partitions orientation {R0 R0 MX MX} {
    check orientation [expr {[$inst getOrient] eq $orientation}] \
      "[$inst getName] must be $orientation, is [$inst getOrient]"
  }
  lassign $partitions ch0 ch1 ch2 ch3
  foreach {upper lower} [list $ch0 $ch1 $ch2 $ch3] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    check channels [expr {$gap >= 0 && $gap <= 40.0}] \
      [format "%s above %s by %.1f um, not 0 to 40 um" [$upper getName] [$lower getName] $gap]
  }
  set band_bottom [[$ch2 getBBox] yMax]
  set band_top [[$ch1 getBBox] yMin]
  foreach sram $srams {
    set box [$sram getBBox]
    check band [expr {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top}] \
      "[$sram getName] lies outside the central band"
  }

  # pads: lane n beside partition n, on the west for adc and the east for dac
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pad [$block findInst [pad_of $name]]
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin]} {
      set side west
    } elseif {$x > [$core xMax]} {
      set side east
    } elseif {$y > [$core yMax]} {
      set side north
    } else {
      set side south
    }
    if {[regexp {^(adc|dac)_(clk|data)(\d)} $name -> kind what lane]} {
      set want [expr {$kind eq "adc" ? "west" : "east"}]
      set beside [[lindex $partitions $lane] getBBox]
      set reach [ord::microns_to_dbu 400]
      check pads [expr {$side eq $want && $y >= [$beside yMin] - $reach && $y <= [$beside yMax] + $reach}] \
        "$name pad must be $want beside u_ch$lane"
    } else {
      check pads [expr {$side eq "north"}] "$name pad must be north, is $side"
    }
  }
  foreach pad [insts_of sg13g2_IOPad*] {
    set box [$pad getBBox]
    if {[$box yMax] < [$core yMin]} {
      check pads [string match sg13g2_IOPad*V?? [[$pad getMaster] getName]] \
        "[$pad getName] on the south edge is not a supply pad"
    }
  }
}

# scan chains, traced through the database from each chain's head
# the next scan input on a net, looking through repair buffers
proc next_element {net seen} {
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
      set found [next_element [[$inst findITerm X] getNet] $seen]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# follow a chain from its head; returns the elements and the last net
proc trace {net stop} {
  set chain {}
  set seen {}
  while {1} {
    set next [next_element $net $seen]
    if {$next eq ""} {
      return [list $chain $net]
    }
    dict set seen $next 1
    lappend chain $next
    if {[[$next getMaster] getName] eq "tfb_channel"} {
      set net [[$next findITerm scan_out] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
    if {$net eq "NULL" || $net eq $stop} {
      return [list $chain $net]
    }
  }
}

# whether a net drives the named instance within a few cells
proc reaches {net target depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq $target} {
      return 1
    }
    if {$depth > 0 && [$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# whether a net reaches a port, directly or through buffers such as the
# port's own
proc drives_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
        if {[drives_port [[[$iterm getInst] findITerm X] getNet] $port [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the root of a flop's clock, found by walking up through the tree's
# buffers and inverters, and the edge that the flop takes from it
proc branch {inst} {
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

# a change of clock branch needs a lockup latch, and within a branch the
# falling-edge flops come first
proc check_chain {name chain} {
  set previous {}
  set edge rise
  set latched 1
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_dllrq_1"} {
      set latched 1
      continue
    }
    if {$master eq "tfb_channel"} {
      check lockup $latched "$name enters [$inst getName] without a lockup latch"
      set latched 0
      set previous {}
      continue
    }
    lassign [branch $inst] clock here
    if {$previous ne "" && $clock ne $previous} {
      check lockup $latched "$name changes clock branch at [$inst getName] without a lockup latch"
      set edge rise
    } elseif {$previous ne ""} {
      check edges [expr {!($edge eq "rise" && $here eq "fall")}] \
        "$name takes falling-edge [$inst getName] after a rising-edge flop of its branch"
    }
    set previous $clock
    set edge $here
    set latched 0
  }
  set last [lindex $chain end]
  check chains [expr {$last ne "" && ![string match *stage1* [$last getName]]}] \
    "$name ends on a synchronizer's first stage"
}

set flops [llength [insts_of sg13g2_sdf*]]
set plain [llength [insts_of sg13g2_df*]]
check scan [expr {$plain == 0}] "$plain flops have no scan twin"
set covered 0
if {$level eq "tfb_channel"} {
  lassign [trace [[$block findBTerm scan_in] getNet] [[$block findBTerm scan_out] getNet]] chain end
  check chains [drives_port $end scan_out 4] "the chain does not reach scan_out"
  check_chain chain $chain
  incr covered [llength [lsearch -all -inline -glob [lmap inst $chain {[$inst getMaster] getName}] sg13g2_sdf*]]
} else {
  foreach n {0 1 2 3} {
    set head [[[$block findInst [pad_of scan_in\[$n\]]] findITerm p2c] getNet]
    set tail [[[$block findInst [pad_of scan_out\[$n\]]] findITerm c2p] getNet]
    lassign [trace $head {}] chain end
    set names [lmap inst $chain {$inst getName}]
    check chains [expr {"u_ch$n" in $names}] "chain $n does not pass u_ch$n"
    set reaches [reaches $end [pad_of scan_out\[$n\]] 4]
    check chains $reaches "chain $n does not reach scan_out\[$n\] through its gate"
    check_chain "chain $n" $chain
    incr covered [llength [lsearch -all -inline -glob [lmap inst $chain {[$inst getMaster] getName}] sg13g2_sdf*]]
  }
}
check chains [expr {$covered == $flops}] "chains hold $covered of $flops scan flops"
puts "scan: $covered of $flops scan flops in chains"

if {[llength $faults]} {
  set shown {}
  foreach text $faults {
    set kind [lindex [split $text :] 0]
    dict incr shown $kind
    if {[dict get $shown $kind] <= 3} {
      puts "FAIL $text"
    }
  }
  dict for {kind count} $shown {
    if {$count > 3} {
      puts "FAIL $kind: [expr {$count - 3}] more"
    }
  }
  puts "check_floorplan: [llength $faults] faults in $checked checks of $level"
  exit 1
}
puts "check_floorplan: $checked checks of $level passed"
