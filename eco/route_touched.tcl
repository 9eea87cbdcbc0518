# a repair round's route, in up to three sessions (route_repair_round in
# eco/route_common.tcl): the nets of the cells that the repair sized or
# added, every other wire held, then antenna diodes
source $::env(PROJECT)/eco/route_common.tcl
set round $::env(ROUND)
set session $::env(SESSION)
incr route_round [expr {10 * $session}]
file delete $eco/6_route_${round}_again
read_route_def $eco/6_route_${round}_in.def
if {[route_repair_round "repair round $round" $session]} {
  write_freed_held
  write_def $eco/6_route_${round}_in.def
  close [open $eco/6_route_${round}_again w]
  exit
}
repair_antennas_by_diodes "repair_$round"
write_freed_held
write_def $eco/6_route_$round.def
