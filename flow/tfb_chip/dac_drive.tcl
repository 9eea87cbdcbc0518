# dac data drivers, sourced by flow/eco.tcl (EDIT)
# a lane's data flops stand together and its pads span about 740 um, so a
# flop alone drives up to 124 fF to its pad and output setup misses. The
# placement stage's buffers there are taken out with the rest at the tree
# stage, so each data pad gets a buffer beside its flop after the trims, and
# the flop's own loads stay on its output
set dac_block [ord::get_db_block]
set buffered 0
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set pad [$dac_block findInst [pad_of "dac_data$lane\[$bit\]"]]
    set input [$pad findITerm c2p]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "dac_drive: dac_data$lane\[$bit\] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      continue
    }
    if {![string match sg13g2_*df* $master]} {
      error "dac_drive: dac_data$lane\[$bit\] is driven by $master"
    }
    lassign [[$driver getInst] getLocation] x y
    set drive_name dac_data_drive_${lane}_$bit
    set buffer [odb::dbInst_create $dac_block [[ord::get_db] findMaster sg13g2_buf_8] $drive_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $dac_block ${drive_name}_net]
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $input connect $out
    incr buffered
  }
}
global_connect
puts "dac_drive: $buffered dac data pads driven through a buffer beside their flop"
