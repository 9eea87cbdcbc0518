source [file dirname [info script]]/../common.tcl
load_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# clock at the middle of the band-facing south edge, in the gap between the
# history and coefficient srams
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$die_right / 2}] 0.36] \
  -pin_size {0.40 0.72}

# logic band between the south and north srams' halos
set halo 20.0
set band_bottom 0.0
set band_top $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$low < $die_top / 2} {
      set band_bottom [expr {max($band_bottom, $high + $halo)}]
    } else {
      set band_top [expr {min($band_top, $low - $halo)}]
    }
  }
}

# kicks leave at the east end, between the east srams
set_io_pin_constraint -pin_names [get_ports kick_*] \
  -region "right:$band_bottom-$band_top"

# every other interface pin enters at the west end, beside the lane column,
# above the west sram
set west {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ne "core_clk" && ![string match kick_* $name]} {
    lappend west $port
  }
}
set_io_pin_constraint -pin_names $west -region "left:$band_bottom-$die_top"

place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4 -min_distance 0.84 \
  -corner_avoidance 20

save_stage 2_3_pins
