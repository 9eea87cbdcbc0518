source [file dirname [info script]]/../common.tcl

foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design tfb_channel
read_constraints

# synthesis buffers go; placement repairs from the bare netlist
remove_buffers
set_dont_use $dont_use

# ties, one per reset pin of a flop without reset
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# strip size
# the history and coefficient srams lie end to end along the south edge with
# a gap of about 130 um between them for the clock and the logic that faces
# the central band; the height gives the logic 53% of the core less the srams
# and their halos
set halo 20.0
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set utilization 0.53
set width 1700.16
set keepout [expr {3 * ($sram_width + $halo) * ($sram_height + $halo)}]
set height [expr {($cell_area / $utilization + $keepout) / $width}]
set height [expr {ceil($height / 3.78) * 3.78}]
puts [format "floorplan: cell area %.0f um2, sram keep-out %.0f um2, core %.2f x %.2f um" \
  $cell_area $keepout $width $height]

# a margin of four sites and one row keeps the rails and stripes inside the outline
set margin_x 1.92
set margin_y 3.78
initialize_floorplan -site CoreSite \
  -die_area "0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]" \
  -core_area "$margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]"

# signal routing from Metal2 to Metal5; Metal1 carries the rails and cell pins
set tech [ord::get_db_tech]
[ord::get_db_block] setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
[ord::get_db_block] setMaxRoutingLayer [[$tech findLayer Metal5] getRoutingLevel]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set file [open $build/reports/floorplan.txt w]
puts $file "cell_area_um2 [format %.0f $cell_area]"
puts $file "core_width_um $width"
puts $file "core_height_um $height"
puts $file "utilization_target $utilization"
close $file

save_stage 2_1_floorplan
