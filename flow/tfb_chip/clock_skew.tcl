# clock skew edit of the layout of commit 43a73f1, sourced by flow/eco.tcl
# (EDIT) in that commit's stage 5_10_clock; the flow no longer runs it
# the cells are named as in that build alone. The longest delay cell ahead of
# the partition 0 input lockup latch and the last cells of the feeds of
# partitions 2 and 3 become sg13g2_dlygate4sd1_1, so that the latch opens
# earlier and the two partitions take their clock later
foreach {cell master} {
  clock_delay_467 sg13g2_dlygate4sd1_1
  clock_delay_629 sg13g2_dlygate4sd1_1
  clock_delay_630 sg13g2_dlygate4sd1_1
} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "clock skew: no cell $cell"
  }
  puts "clock skew: $cell [[$inst getMaster] getName] to $master"
  replace_cell $cell $master
}
