# TopMetal1 and TopMetal2 hold about two tracks a routing cell, which the
# router rounds down after any adjustment: 0.15 took 26% and 44% of them.
# After the excitation table's read registers moved beside the SRAM, this
# stage's route ended with 3,069 cells of overflow there, 2,498 of them on
# TopMetal2 (run chip-route-25, first try); they are given whole, as in the
# later routes
set_global_routing_layer_adjustment TopMetal1 0
set_global_routing_layer_adjustment TopMetal2 0

# antenna diodes at the partitions' edges
# the partition's abstract carries no antenna figures, so a net that crosses
# its edge can break the ratio in the merged layout while the router's own
# check passes; each partition input, and each gate that a partition output
# drives, gets a diode beside it
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {iterm} {
  global diode count
  set box [$iterm getBBox]
  set inst [odb::dbInst_create [ord::get_db_block] $diode antenna_edge_$count]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr count
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tfb_channel"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "antenna: $count diodes at the partitions' edges"
global_connect
detailed_placement

