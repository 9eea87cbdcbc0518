source [file dirname [info script]]/../common.tcl
load_stage 2_4_scan

# supplies of cells, srams and partitions; the pads' own were set with the ring
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
# the ring on TopMetal1 and TopMetal2 takes the supply pads of all four
# edges; the mesh runs TopMetal1 north-south and TopMetal2 east-west, and
# the rails drop from TopMetal1
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 45.4 -pitch 100.8 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 45.4 -pitch 100.8 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid
# Metal5 straps cross the srams' Metal4 supply stripes and meet TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 16.7 -pitch 37.8 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions
# each partition's TopMetal1 stripes are its supply pins; the top's
# TopMetal2 straps pass over and drop onto them
define_pdn_grid -name partition -macro -cells tfb_channel -halo 0.0 -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# the top's TopMetal1 stripes stop at the partitions, whose own stripes
# there are pins; obstructions hold them off while the grid is built
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfb_channel"} {
    set box [$inst getBBox]
    lappend held [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

save_stage 2_5_pdn
