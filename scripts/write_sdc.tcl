# openroad -exit -no_init scripts/write_sdc.tcl, with LEVEL, MODE and OUT set:
# the constraints of one mode as the timer reads them on the routed database
source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
load_stage final
write_sdc -no_timestamp $::env(OUT)
