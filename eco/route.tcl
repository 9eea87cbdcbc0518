# the route of every new, changed and freed net with the released wires held,
# then antenna diodes; the result goes back to the released database in the
# repair sessions (import_routed in eco/held.tcl)
source $::env(PROJECT)/eco/route_common.tcl
read_route_def $eco/6_route_0_in.def
route_free "changed nets" 8
repair_antennas_by_diodes first
write_freed_held
write_def $eco/6_route_0.def
