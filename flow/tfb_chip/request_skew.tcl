# a later clock for the cordic's request registers, sourced by flow/eco.tcl
# (EDIT), through stage 5_9_skew, which the chip's final stage does not take.
# The registers' inputs come from u_cordic/offered and
# u_regmap/partition_hold across up to 1.7 mm of the top, through up to ten
# repeaters and gates that the repair has sized up as far as it can, and a
# new route of the whole chip moves those paths by up to 0.5 ns: setup
# missed by 0.540, 0.187 and 0.093 ns after three of run chip-route-25's
# repair routes. Their outputs keep 2.2 ns of setup slack or more and their
# inputs 0.27 ns of hold slack or more at slow (5_8_scan), so each request
# register takes its clock through a delay cell of about 0.3 ns at slow
# ahead of its clock pin (a sg13g2_dlygate4sd1_1 moved the first of those
# paths by 0.18 ns on the 5_8_scan route); the repairs that follow mend hold
# in both modes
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
