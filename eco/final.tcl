source $::env(PROJECT)/flow/common.tcl
source $project/eco/common.tcl
set ::clock_tree_built 1
load_eco_stage 6_route

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_placement -verbose
write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

# timing on the flow's own extraction, read at the sign-off's capacitance units
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $eco/final.spef
read_corner_spef $eco/final.spef

set build $eco
set stage final
set skip_congestion 1
set route_layers {}
source $project/flow/report.tcl
