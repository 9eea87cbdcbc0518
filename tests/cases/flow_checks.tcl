# the place stage's constraint checks on the placed partition, with the
# constraints that SDC names
source flow/common.tcl
load_stage 3_place
source flow/checks.tcl
