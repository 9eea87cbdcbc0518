source [file dirname [info script]]/common.tcl
if {$level eq "tfb_chip"} {
  load_stage 2_2_macros
} else {
  load_stage 2_3_pins
}

# every flop becomes its scan twin; this must come before the power grid, as
# scan_replace stops on a database that already has one
scan_replace

# scan enable from the pin, or at the chip from its pad
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm p2c] getNet]
  }
}
set count 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $sce connect $enable
    incr count
  }
}
puts "scan: $count flops replaced, enable on [$enable getName]"

save_stage 2_4_scan
