source [file dirname [info script]]/common.tcl
set ::VIEWS 1

# views come from the routed partition with its extracted parasitics, or
# from an earlier stage while the partition is still being built
set source_stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set source_stage $::env(VIEW_STAGE)
}
if {$source_stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_stage $source_stage
if {$source_stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
file mkdir $build/views

# timing view of this corner alone; with several corners loaded the fast
# view would take the slow clock-to-output
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name tfb_channel_$corner -cell_name tfb_channel \
  $build/views/tfb_channel_$corner.lib
if {$corner ne "slow"} {
  exit
}

# own insertion at slow
# from the clock pin to every register, for the top's tree balance, with
# the pin driven as the top drives it, by a buffer of its own
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports core_clk]
set at_pin [get_property [sta::find_pin core_clk] arrival_max_rise]
if {![string is double -strict $at_pin] || abs($at_pin) > 1e6} {
  error "no clock arrival at the partition's clock pin"
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    lappend arrivals [expr {$value - $at_pin}]
  }
}
if {![llength $arrivals]} {
  error "no clock arrival at any register of the partition"
}
set insertion [format "%.3f %.3f %.3f" [tcl::mathfunc::min {*}$arrivals] \
                 [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
puts "clock insertion at slow over [llength $arrivals] registers, min mean max: $insertion ns"
set file [open $build/views/tfb_channel_insertion.txt w]
puts $file $insertion
close $file

# abstract
# Metal1 to Metal5 are the partition's own, so they are obstructed whole;
# TopMetal1 carries only the supply stripes, which are pins, so the top may
# route over the partition between them, and TopMetal2 is left free
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set lef $build/views/tfb_channel.lef
set file [open $lef.new w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO tfb_channel\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tfb_channel 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"
# supply pins are the TopMetal1 stripes alone, clipped to the outline
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  puts $file "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $type ;"
  foreach bpin [$bterm getBPins] {
    puts $file "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND} && $layer ne "TopMetal1"} {
        continue
      }
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      puts $file "      LAYER $layer ;"
      puts $file "        RECT [um [$box xMin]] [um $y0] [um [$box xMax]] [um $y1] ;"
    }
    puts $file "    END"
  }
  puts $file "  END [$bterm getName]"
}
puts $file "  OBS"
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
  puts $file "    LAYER $layer ;\n      RECT 0 0 [um [$die dx]] [um [$die dy]] ;"
}
puts $file "  END\nEND tfb_channel\n\nEND LIBRARY"
close $file

# the abstract is replaced only when its text changes, so that the top is
# not rebuilt for a new timing view alone
if {[file exists $lef] && ![catch {exec cmp -s $lef $lef.new}]} {
  file delete $lef.new
} else {
  file rename -force $lef.new $lef
}
