source [file dirname [info script]]/../common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo 20.0

# srams by master
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 3} {
  error "expected three 512x64 srams, found [llength $srams]"
}

# the estimator is the one the correlator owns; the other two feed the fir
set estimator {}
set pair {}
foreach inst $srams {
  if {[string match *estimator* [$inst getName]]} {
    set estimator $inst
  } else {
    lappend pair $inst
  }
}
set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair]
set width [ord::dbu_to_microns [[$estimator getMaster] getWidth]]
set height [ord::dbu_to_microns [[$estimator getMaster] getHeight]]

proc snap {value pitch} {
  return [expr {floor($value / $pitch) * $pitch}]
}

# history and coefficient along the band-facing south edge, flush with the
# west and east ends and mirrored, so that their pins on the macro's lower
# edge face north into the logic band; the clock enters through the gap
# between them at the middle of the edge
set west_x $core_left
set east_x [snap [expr {$core_right - $width}] 0.48]
place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_x $core_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_x $core_bottom] -orientation MX -exact

# estimator along the north edge at the east end, pins down into the band,
# which leaves the north-west corner to the interface logic by the west pins
set north_y [expr {$core_top - $height}]
place_macro -macro_name [$estimator getName] -location [list $east_x $north_y] -orientation R0 -exact

foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# rows under the srams and their halos go, which keeps cells out of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

check_macros
save_stage 2_2_macros
