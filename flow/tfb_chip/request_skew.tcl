# a later clock for the cordic's request registers, sourced by flow/eco.tcl
# (EDIT) in stage 5_9_skew of commit 43a73f1; the flow no longer runs it
# the registers' inputs cross up to 1.7 mm of the top, and their outputs
# keep over 2 ns of setup slack, so each request register takes its clock
# through a delay cell of about 0.3 ns at slow, and the repairs that follow
# mend hold in both modes
set skew_block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
set skewed 0
foreach inst [$skew_block getInsts] {
  if {![regexp {^u_cordic/request_[iq]\\\[\d+\\\]} [$inst getName]] ||
      ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set feed [$clock_pin getNet]
  if {$feed eq "NULL"} {
    error "request_skew: [$inst getName] has no clock"
  }
  set delay_name request_clock_delay_$skewed
  set delay [odb::dbInst_create $skew_block $skew_master $delay_name]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $skew_block ${delay_name}_net]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm X] connect $net
  $clock_pin connect $net
  incr skewed
}
if {$skewed != 48} {
  error "request_skew: $skewed request registers found, 48 expected"
}
global_connect
puts "request_skew: $skewed cordic request registers clocked through a delay cell"
