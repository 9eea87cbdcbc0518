# openroad -exit -no_init scripts/pin_list.tcl, with DATABASE and OUT set:
# every chip pin with its pad cell, edge and bond pad centre, as a CSV table
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set file [open $::env(OUT) w]
puts $file "pin,direction,pad_cell,edge,x_um,y_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pad ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "pin [$bterm getName] has no pad"
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  puts $file [format "%s,%s,%s,%s,%.2f,%.2f" [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$pad getMaster] getName] $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file
puts "pin list: $::env(OUT)"
