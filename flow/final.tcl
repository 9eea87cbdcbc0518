source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set from_stage 5_2_route
if {[info exists ::env(FROM_STAGE)]} {
  set from_stage $::env(FROM_STAGE)
}
load_stage $from_stage
set reports $build/reports

# routed database, its def for streaming, and the netlist
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on the flow's own extraction; the partition reads one set of
# parasitics for both corners, the top reads it at the sign-off's
# capacitance units (common.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
if {$level eq "tfb_chip"} {
  read_corner_spef $build/final.spef
} else {
  read_spef $build/final.spef
}

set stage final
set skip_congestion 1
set route_layers {}
source $project/flow/report.tcl
