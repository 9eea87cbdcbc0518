source [file dirname [info script]]/../common.tcl

foreach lef $lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design tfb_chip
read_constraints

# synthesis buffers go; placement repairs from the bare netlist
remove_buffers
set_dont_use $dont_use

# ties, one per reset pin of a flop without reset
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# die and core
# the 44 pad sites of the west and east edges set the height: each pad is
# 80 um with 2 um of filler on each side, and two 180 um corners, 70 um of
# bond pad and 70 um of seal ring offset at each end make 4250 um; the 25
# north pads set the width alike; 30 um between the pads and the core hold
# the core ring
set pad_depth 180.0
set pad_width 80.0
set gap 2.0
set bond 70.0
set seal 70.0
set ring_space 30.0
set block [ord::get_db_block]
set sites 0
set north 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isPad]} {
    continue
  }
  if {[string match *_west_* $name] || [string match *adc_* $name]} {
    incr sites
  } elseif {![string match *dac_* $name] && ![string match *_east_* $name] && ![string match *_south_* $name]} {
    incr north
  }
}
set end [expr {$pad_depth + $bond + $seal}]
set edge [expr {$end + $ring_space}]
set die_height [expr {$sites * ($pad_width + $gap) + $gap + 2 * $end}]
set die_width [expr {$north * ($pad_width + $gap) + $gap + 2 * $end}]
set core_width [expr {floor(($die_width - 2 * $edge) / 0.48) * 0.48}]
set core_height [expr {floor(($die_height - 2 * $edge) / 3.78) * 3.78}]
puts [format "floorplan: %d pads a side, %d north, die %.2f x %.2f um, core %.2f x %.2f um" \
  $sites $north $die_width $die_height $core_width $core_height]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]"

# signal routing from Metal2 to TopMetal2; Metal1 carries the rails and cell pins
set tech [ord::get_db_tech]
[ord::get_db_block] setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
[ord::get_db_block] setMaxRoutingLayer [[$tech findLayer TopMetal2] getRoutingLevel]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file dirname [info script]]/pads.tcl

set file [open $build/reports/floorplan.txt w]
puts $file "die_width_um $die_width"
puts $file "die_height_um $die_height"
puts $file "core_width_um $core_width"
puts $file "core_height_um $core_height"
close $file

save_stage 2_1_floorplan
