# a placed partition with three floorplan faults that check_floorplan must name

# the estimator turned upside down, so its pins face the north edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *estimator* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

# a cell moved into the halo of an sram
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [ord::microns_to_dbu 800.0] [ord::microns_to_dbu 100.0]
    break
  }
}

# signal routing opened up to TopMetal1
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
