read_db $::env(DATABASE)

# cells without a signal pin are left out, as in the sign-off run's final netlist
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "scan_netlist: $::env(NETLIST) from $::env(DATABASE), without [llength $physical] physical cell types"
