# core_clk skew over every sink, sourced by flow/eco.tcl (EDIT)
# on the flow platform's Liberty, which the trims did not yet read, the
# flat chip's core_clk skew was 0.754 ns at slow against the 0.7 ns limit
# (run chip-checks-17): lockup_0_in opened at 4.316 ns, 0.12 ns after the
# next sink, and partitions 2 and 3 took their clock 0.18 ns before
# partitions 0 and 1, whose feeds end on a delay cell where theirs end on a
# buf_2. The latch's longest delay cell is made shorter and the two feeds
# take the delay cell of partitions 0 and 1. On the signed-off extraction of
# that layout this gave 0.480 ns at slow and 0.194 ns at fast, with flat
# hold unchanged and func setup at 0.173 ns on lockup_3_out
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
