set block [ord::get_db_block]
set band_height 50.0

proc net_of {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock branch and edge of a flop; a falling-edge flop is clocked through an inverter
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
      return [list [[[$iterm getInst] findITerm A] getNet] fall]
    }
  }
  return [list $net rise]
}

# location order in bands of rows, alternating direction, from south to north
proc by_location {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# lockup latch at a location, open while its clock is low, so that the next
# branch captures half a cycle after this one launched
proc lockup {location clock name} {
  global block
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# a location 5 um outside a macro's edge, level with the named pin
proc beside_pin {inst pin} {
  set pin_box [[$inst findITerm $pin] getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [ord::microns_to_dbu 5.0]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [ord::microns_to_dbu 10.0]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [ord::microns_to_dbu 4.0]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] offset px py
  return [list $px $py]
}

# join the elements from a start net; returns the net of the last output
proc stitch {net elements} {
  foreach inst $elements {
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      [$inst findITerm D] connect $net
    } else {
      [$inst findITerm SCD] connect $net
    }
    set net [net_of $inst Q]
  }
  return $net
}

# every scan flop, grouped by clock branch, falling edges first within a branch
proc scan_groups {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [clock_of $inst] net edge
      dict lappend groups [$net getName] [list $edge $inst]
    }
  }
  set ordered {}
  dict for {name members} $groups {
    set falling {}
    set rising {}
    foreach member $members {
      if {[lindex $member 0] eq "fall"} {
        lappend falling [lindex $member 1]
      } else {
        lappend rising [lindex $member 1]
      }
    }
    dict set ordered $name [concat [by_location $falling] [by_location $rising]]
  }
  return $ordered
}

# neither a chain nor a run of one clock branch may end on the first stage
# of a synchronizer, whose output would then reach the tester or a lockup
# latch; such a flop moves to the front of the flops of its own edge, so
# that the run's falling-edge flops stay ahead of its rising-edge ones (at
# the front of the run, a rising-edge synchronizer stood ahead of falling-edge
# capture flops of its branch in run chip-route-25)
proc safe_end {elements} {
  for {set moved 0} {$moved < [llength $elements]} {incr moved} {
    set last [lindex $elements end]
    if {![string match *stage1* [$last getName]]} {
      return $elements
    }
    set edge [lindex [clock_of $last] 1]
    set rest [lrange $elements 0 end-1]
    set at 0
    while {$at < [llength $rest] && [lindex [clock_of [lindex $rest $at]] 1] ne $edge} {
      incr at
    }
    if {$at == [llength $rest]} {
      error "scan: [$last getName] is the only flop of its edge in its run and cannot end it"
    }
    set elements [linsert $rest $at $last]
  }
  error "scan: every flop of the chain is a synchronizer's first stage"
}

# hand a port's net over to a new driver, removing the tie that held it
proc drive_port {port net} {
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      $iterm connect $net
    }
  }
  $port connect $net
  odb::dbNet_destroy $old
}

set chains {}

if {$level eq "tfb_channel"} {
  # one chain from scan_in to scan_out through every flop
  set groups [scan_groups]
  if {[dict size $groups] != 1} {
    error "scan: the partition has [dict size $groups] clock branches, [dict keys $groups]"
  }
  set elements [safe_end [lindex [dict values $groups] 0]]
  set last [stitch [[$block findBTerm scan_in] getNet] $elements]
  drive_port [$block findBTerm scan_out] $last
  lappend chains $elements
}

if {$level eq "tfb_chip"} {
  # four chains; chain n runs from scan_in[n] through a quarter of the top's
  # flops and partition n's own chain to scan_out[n]
  set groups [scan_groups]
  set core [[[$block findInst [pad_of core_clk]] findITerm p2c] getNet]
  set partitions {}
  foreach n {0 1 2 3} {
    lappend partitions [$block findInst u_ch$n]
  }

  # each clock branch but the core one joins the chain of the partition
  # nearest its flops; the core flops then fill every chain to a quarter
  set branches {}
  set total 0
  dict for {name members} $groups {
    incr total [llength $members]
    if {$name eq [$core getName]} {
      continue
    }
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    set middle [expr {$sum / [llength $members]}]
    set nearest 0
    set distance inf
    foreach n {0 1 2 3} {
      set box [[lindex $partitions $n] getBBox]
      set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
      if {$offset < $distance} {
        set distance $offset
        set nearest $n
      }
    }
    dict lappend branches $nearest $name
  }
  set quarter [expr {int(ceil($total / 4.0))}]
  set core_flops [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} \
    [dict get $groups [$core getName]]]

  foreach n {0 1 2 3} {
    set partition [lindex $partitions $n]
    set net [[[$block findInst [pad_of scan_in\[$n\]]] findITerm p2c] getNet]
    [$partition findITerm scan_in] disconnect
    set names {}
    if {[dict exists $branches $n]} {
      set names [dict get $branches $n]
    }

    # the core flops of this quarter, north to south, falling edges first;
    # at least one for each other branch, which it then follows
    set others [llength [concat {*}[lmap name $names {dict get $groups $name}]]]
    set share [expr {$n == 3 ? [llength $core_flops] : max([llength $names], $quarter - $others)}]
    set falling {}
    set rising {}
    foreach inst [lrange $core_flops 0 [expr {$share - 1}]] {
      if {[lindex [clock_of $inst] 1] eq "fall"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set core_flops [lrange $core_flops $share end]
    set mine [concat [by_location $falling] [by_location $rising]]

    # every other branch sits between two runs of core flops, so that each
    # lockup latch joins a branch to core_clk, whose crossings are bounded
    set slices [expr {max(1, [llength $names])}]
    set size [expr {int(ceil([llength $mine] / double($slices)))}]
    set elements {}
    set previous {}
    foreach name $names {
      if {$previous ne ""} {
        lappend elements [lockup [[lindex $elements end] getLocation] $previous lockup_${n}_[llength $elements]]
      }
      lappend elements {*}[safe_end [dict get $groups $name]]
      set previous [lindex [clock_of [lindex $elements end]] 0]
      set slice [lrange $mine 0 [expr {$size - 1}]]
      set mine [lrange $mine $size end]
      if {[llength $slice]} {
        lappend elements [lockup [[lindex $elements end] getLocation] $previous lockup_${n}_[llength $elements]]
        lappend elements {*}[safe_end $slice]
        set previous $core
      }
    }
    if {[llength $mine]} {
      if {$previous ne ""} {
        lappend elements [lockup [[lindex $elements end] getLocation] $previous lockup_${n}_[llength $elements]]
      }
      lappend elements {*}[safe_end $mine]
      set previous $core
    }

    # into the partition and out again, with a lockup latch at each side.
    # The input latch opens half a cycle before the partition's chain head
    # captures, so it stands just outside the partition's scan_in pin and
    # the long way from the last top flop has the whole cycle; beside that
    # flop, 1.7 mm from the pin, its half cycle failed by 0.391 ns at slow
    # (run chip-checks-12)
    lappend elements [lockup [beside_pin $partition scan_in] $previous lockup_${n}_in]
    [$partition findITerm scan_in] connect [stitch $net $elements]
    # the output latch and the gate behind it go beside the scan_out pad, so
    # that the long way from the partition has the whole cycle and the half
    # cycle after the latch opens only drives the pad
    set pad [[$block findInst [pad_of scan_out\[$n\]]] getBBox]
    set near [list [expr {([$pad xMin] + [$pad xMax]) / 2}] \
      [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 10.0]}]]
    set out [[$partition findITerm scan_out] getNet]
    set latch [lockup $near $core lockup_${n}_out]
    set gated [net_of $latch Q]
    set gates {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $partition} {
        $iterm connect $gated
        lappend gates [$iterm getInst]
      }
    }
    while {[llength $gates]} {
      set gate [lindex $gates 0]
      set gates [lrange $gates 1 end]
      if {[[$gate getMaster] isPad]} {
        continue
      }
      $gate setLocation {*}$near
      foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend gates [$load getInst]
            }
          }
        }
      }
    }
    [$latch findITerm D] connect $out
    lappend chains [concat $elements [list $partition $latch]]
  }
}

# chain list for the checks
set file [open $build/reports/scan_chains.txt w]
foreach chain $chains {
  set names {}
  foreach inst $chain {
    lappend names [$inst getName]
  }
  puts $file $names
}
close $file
puts "scan: [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] elements"
