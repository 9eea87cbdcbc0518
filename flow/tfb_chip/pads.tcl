# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bond + $seal}]

# supply pads of one edge, by their name, alternating core and io supplies
proc supplies_of {side} {
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad*V?? $master] && [string match *_${side}_* [$inst getName]]} {
      dict lappend kinds $master [$inst getName]
    }
  }
  set order {}
  set masters {sg13g2_IOPadVss sg13g2_IOPadVdd sg13g2_IOPadIOVss sg13g2_IOPadIOVdd}
  for {set taken 0} {[llength $order] < [llength [concat {*}[dict values $kinds]]]} {incr taken} {
    foreach master $masters {
      if {[dict exists $kinds $master] && $taken < [llength [dict get $kinds $master]]} {
        lappend order [lindex [dict get $kinds $master] $taken]
      }
    }
  }
  return $order
}

# lane pads, clock first, so that lane n lies beside partition n
proc lane {prefix clock n} {
  set pads [list [pad_of $clock$n]]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pads [pad_of "$prefix$n\[$bit\]"]
  }
  return $pads
}

# west and east, from south to north: a supply pair between lanes, lane 3
# in the south and lane 0 in the north
foreach {side prefix clock} {west adc_data adc_clk east dac_data dac_clk} {
  set supply [supplies_of $side]
  set row [list [lindex $supply 0]]
  foreach n {3 2 1 0} {
    lappend row {*}[lane $prefix $clock $n]
    set next [expr {2 * (3 - $n) + 1}]
    lappend row {*}[lrange $supply $next [expr {$next + 1}]]
  }
  set rows($side) $row
}

# north, from west to east: test inputs, host receive, the core clock in the
# middle, host transmit, reset and scan outputs
set supply [supplies_of north]
set rows(north) {}
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode} {
  lappend rows(north) [pad_of $port]
}
lappend rows(north) {*}[lrange $supply 0 1]
foreach port {host_clk host_rx_frame host_rxd[0]} {
  lappend rows(north) [pad_of $port]
}
lappend rows(north) [lindex $supply 2] [pad_of core_clk] [lindex $supply 3]
foreach port {host_rxd[1] host_tx_frame host_txd[0] host_txd[1] rst_n} {
  lappend rows(north) [pad_of $port]
}
lappend rows(north) {*}[lrange $supply 4 end]
foreach port {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  lappend rows(north) [pad_of $port]
}

# south: supplies only
set rows(south) [supplies_of south]

foreach {side row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  place_pads -row $row {*}$rows($side)
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads outside the pad row, inside the seal ring offset
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond}]] $pads
remove_io_rows

# each bond pad abuts its pad cell's pad pin, and the port's pin lies on the
# bond pad, so the nets between them are joined in metal already and are
# kept from the router
foreach pad $pads {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    [$iterm getNet] setSpecial
  }
}
