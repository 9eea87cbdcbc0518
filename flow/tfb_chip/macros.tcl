source [file dirname [info script]]/../common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo 20.0
# channels of ten rows, within the 40 um allowed between partitions
set channel 37.8
set host_strip 60.0

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch) * $pitch}]
}

proc by_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# partitions
# u_ch0 and u_ch1 lie R0 north of the central band and u_ch2 and u_ch3 MX
# south of it, so that each one's clock pin and its history and coefficient
# srams face the band; channels separate the two of each pair, and the
# host strip lies under the north pads
set partitions [by_master tfb_channel]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
# the west lane column carries the receive lanes and every bus between the
# band and the partitions' west pins, about 450 nets beside u_ch1 and u_ch2;
# the east one carries only the kicks and the transmit lanes, so the west
# column takes three quarters of the width left beside the partitions
set spare [expr {$core_right - $core_left - $width}]
set left [snap [expr {$core_left + 0.75 * $spare}] $core_left 0.48]
set top0 [snap [expr {$core_top - $host_strip - $height}] $core_bottom 3.78]
set top1 [expr {$top0 - $channel - $height}]
set bottom3 $core_bottom
set bottom2 [expr {$core_bottom + $height + $channel}]
foreach inst $partitions y [list $top0 $top1 $bottom2 $bottom3] orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
}
set band_bottom [expr {$bottom2 + $height}]
set band_top $top1

# central band srams
# the adc capture lies under u_ch1 at the west end, beside the receive lanes,
# and the kick capture at the east end, beside the kick pins and transmit
# lanes, both pins down, which leaves the middle to the clock trunk; the
# excitation table lies above u_ch2 at the east end, pins up, so that the
# band's west end stays open to the partitions' west pins and the lanes
set captures {}
foreach kind {sample kick} {
  foreach inst [by_master RM_IHPSG13_1P_512x64*] {
    if {[string match *${kind}* [$inst getName]]} {
      lappend captures $inst
    }
  }
}
if {[llength $captures] != 2} {
  error "expected the sample and kick capture srams, found [llength $captures]"
}
set table [by_master RM_IHPSG13_1P_512x32*]
set sram_width [ord::dbu_to_microns [[[lindex $captures 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $captures 0] getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[[lindex $table 0] getMaster] getWidth]]
set right [expr {$left + $width}]
set capture_y [snap [expr {$band_top - $halo - $sram_height}] $core_bottom 0.005]
place_macro -macro_name [[lindex $captures 0] getName] -location [list $left $capture_y] \
  -orientation R0 -exact
place_macro -macro_name [[lindex $captures 1] getName] \
  -location [list [snap [expr {$right - $sram_width}] $core_left 0.48] $capture_y] -orientation R0 -exact
place_macro -macro_name [[lindex $table 0] getName] \
  -location [list [snap [expr {$right - $table_width}] $core_left 0.48] [expr {$band_bottom + $halo}]] \
  -orientation MX -exact

foreach inst [concat $partitions $captures $table] {
  $inst setPlacementStatus FIRM
}
check_macros

# keep-outs
# rows stay under no macro; the srams keep a 20 um halo, and the placer keeps
# logic out of the channels between partitions, which carry repeaters only
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
foreach inst [concat $captures $table] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
}
foreach {low high} [list [expr {$top1 + $height}] $top0 [expr {$bottom3 + $height}] $bottom2] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu [expr {$left + $width}]] [ord::microns_to_dbu $high]]
  $blockage setSoft
}

set file [open $build/reports/macros.txt w]
puts $file "partition_left_um $left"
puts $file "west_lane_column_um [expr {$left - $core_left}]"
puts $file "east_lane_column_um [expr {$core_right - $left - $width}]"
puts $file "band_bottom_um $band_bottom"
puts $file "band_top_um $band_top"
puts $file "band_height_um [expr {$band_top - $band_bottom}]"
puts $file "host_strip_um [expr {$core_top - $top0 - $height}]"
close $file

save_stage 2_2_macros
