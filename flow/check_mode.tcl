source [file dirname [info script]]/common.tcl
load_stage 3_place
source $project/flow/checks.tcl
puts "checks: the $::MODE constraints hold on the placed $level"
