# a repair round's route: the nets of the cells that the repair sized or
# added, every other wire held, then antenna diodes
source $::env(PROJECT)/eco/route_common.tcl
set round $::env(ROUND)
read_route_def $eco/6_route_${round}_in.def
route_touched "repair round $round"
repair_antennas_by_diodes "repair_$round"
write_freed_held
write_def $eco/6_route_$round.def
