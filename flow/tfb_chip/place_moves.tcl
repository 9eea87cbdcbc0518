# moves and buffers of the top's global placement, ahead of scan stitching,
# repair and legalization; sourced by flow/place.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_or_error {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no instance $name"
  }
  return $inst
}

# each lane's late flag is set from the lane's state, at the lane column,
# and from the schedule's count, in the band, and its only load is a sticky
# bit of the register map. Placed for wire length alone, lane 0's flag stood
# in the band, so the path from the count went out to the lane column and
# back, through 26 cells and 3.4 mm of wire, and missed setup by 0.840 ns
# (run chip-signoff-7). The flag goes beside the gate that computes it, so
# that each of the two ways crosses the core once, in a cycle of its own
foreach lane {0 1 2 3} {
  set flag [inst_or_error "u_rx_lane$lane/lane_late\$_DFF_PN0_"]
  set driver [[[$flag findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "lane $lane's late flag has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  lassign [$flag getLocation] fx fy
  $flag setLocation $x $y
  puts [format "place: u_rx_lane%d/lane_late moved %.0f um to its driver [[$driver getInst] getName]" $lane \
    [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]]
}

# the excitation table's read registers
# the table SRAM's read takes 6.78 ns of the 8.50 ns cycle at slow. Placed
# for wire length alone, the registers that take its word (exc_sin, exc_cos
# and host_rdata) stood about 800 um west of the SRAM, where the four
# partitions' exc_ pins pull them, behind seven wire buffers of 0.87 ns, and
# missed setup by 0.049 ns at sign-off (run chip-signoff-14). The partitions
# give the top 5.10 ns from the clock to those pins, so the registers go
# beside the SRAM's output pin of their bit, with the gates that select their
# next value, and the long wire moves to the side with room to spare
set table [inst_or_error u_oscillator/u_table/u_macro]
set table_box [$table getBBox]
set dout {}
foreach iterm [$table getITerms] {
  if {[regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] && [$iterm getNet] ne "NULL"} {
    dict set dout [[$iterm getNet] getName] $iterm
  }
}
# the table's pins face the band: the registers go on the band's side of it
set table_mid_y [expr {([$table_box yMin] + [$table_box yMax]) / 2}]
# the cells from the SRAM output pin to the register's D, within three
# cells: the pin and the cells, the register's side first
proc table_path {net dout depth} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $dout [$net getName]]} {
    return [list [dict get $dout [$net getName]]]
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [table_path [$iterm getNet] $dout [expr {$depth - 1}]]
      if {[llength $found]} {
        return [concat [list $inst] $found]
      }
    }
  }
  return {}
}
set paths {}
foreach inst [$block getInsts] {
  if {![regexp {^u_oscillator/(exc_sin|exc_cos|host_rdata)\\\[\d+\\\]} [$inst getName]] ||
      [$inst findITerm D] eq "NULL"} {
    continue
  }
  set path [table_path [[$inst findITerm D] getNet] $dout 3]
  if {![llength $path]} {
    error "place: [$inst getName] reads no table output pin within three cells"
  }
  lappend paths $inst $path
}
# the gates between the pin and the registers go with them, where they
# drive nothing else
set group {}
foreach {inst path} $paths {
  dict set group [$inst getName] 1
  foreach cell [lrange $path 0 end-1] {
    dict set group [$cell getName] 1
  }
}
proc loads_within {cell group} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && ![dict exists $group [[$load getInst] getName]]} {
        return 0
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}
set moved 0
set gates 0
foreach {inst path} $paths {
  set box [[lindex $path end] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] > $table_mid_y ? [$table_box yMax] + 10 * $dbu : [$table_box yMin] - 10 * $dbu}]
  $inst setLocation $x $y
  incr moved
  foreach cell [lrange $path 0 end-1] {
    if {[loads_within $cell $group]} {
      $cell setLocation $x $y
      incr gates
    }
  }
}
if {$moved != 64} {
  error "place: expected 64 read registers of the excitation table, found $moved"
}
puts "place: $moved read registers of the excitation table beside its output pins, with $gates moves of the gates ahead of them"

# dac data drivers
# the data flops of a lane stand together, and the lane's pads span about
# 740 um, so a flop drove up to 124 fF to its pad with no buffer, its
# output slew was 0.79 ns at slow, and the pad's delay grew with it: output
# setup missed by 0.121 ns at dac_data2[2] (run chip-signoff-14). Each data
# pad gets a buffer beside its flop, and the flop's own loads stay on its
# output. The tree's stage takes these out with the rest of the placement's
# buffers (run chip-route-25), so flow/tfb_chip/dac_drive.tcl puts them
# back on the routed chip
set buffered 0
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pad [inst_or_error [pad_of "dac_data$lane\[$bit\]"]]
    set input [$pad findITerm c2p]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
      error "place: dac_data$lane\[$bit\] is not driven by a flop"
    }
    lassign [[$driver getInst] getLocation] x y
    set name dac_data_drive_${lane}_$bit
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $input connect $out
    incr buffered
  }
}
puts "place: $buffered dac data pads driven through a buffer beside their flop"
