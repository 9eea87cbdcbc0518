# dac data drivers on the routed chip, sourced by flow/eco.tcl (EDIT)
# the data flops of a lane stand together, and the lane's pads span about
# 740 um, so a flop drove up to 124 fF to its pad with no buffer, its output
# slew was 0.79 ns at slow, and the pad's delay grew with it: output setup
# missed by 0.121 ns at dac_data2[2] (run chip-signoff-14). The buffers that
# the placement stage puts there are taken out at the tree's stage with the
# rest of the placement's buffers, and output setup then missed by 0.161 ns
# at dac_data0[5] (run chip-route-25), so each data pad gets its buffer
# beside its flop here, after the trims, and the flop's own loads stay on
# its output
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
