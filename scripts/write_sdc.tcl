# openroad -exit -no_init scripts/write_sdc.tcl, with LEVEL, MODE and OUT set:
# the constraints of one mode as the timer reads them on the routed database
source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
# DATABASE names another routed database, such as the ECO's
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  read_constraints
} else {
  load_stage final
}
write_sdc -no_timestamp $::env(OUT)
