# the place stage's constraint checks on the placed partition, with the
# constraints that SDC names
source flow/check_mode.tcl
