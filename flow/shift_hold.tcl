source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set ::env(MODE) shift
load_stage $::env(FROM_STAGE)
set_dont_use $dont_use

# hold in shift
# the chains and the paths between clock trees that the test muxes join are
# timed only with test_mode high and scan_en free
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
save_stage $::env(TO_STAGE)
