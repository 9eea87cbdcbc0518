source [file dirname [info script]]/common.tcl
load_stage 3_place
source $project/flow/checks.tcl
puts "checks: the $::MODE constraints hold on the placed $level"

# this mode's slack at placement, for the run table's record
estimate_parasitics -placement
set file [open $build/reports/figures_$::MODE.txt w]
puts $file [format "wns_ns %.3f\nhold_ns %.3f" [worst_slack -max -corner slow] [worst_slack -min]]
close $file
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $build/reports/setup_$::MODE.txt
