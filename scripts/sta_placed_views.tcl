source [file dirname [info script]]/sta_common.tcl

set level [setting LEVEL]
set out [setting OUT]
read_libraries slow_1p08V_125C

# the partition's Liberty view loads the top's nets for the estimate here,
# and no timing script reads it
if {$level eq "tfb_chip"} {
  read_liberty [readable [setting PARTITION_LIB]]
}
read_db [readable [setting ODB]]
source [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl

# stock clock tree
# built on request, so that the sinks hang on buffered nets; it is no part of
# the design
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::MODE func
  read_sdc $project/constraints/$level.sdc
  set_wire_rc -clock -layer Metal4
  set_wire_rc -signal -layer Metal3
  clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
  detailed_placement
}

# nets named as instances
# the parasitics reader takes a node "name:1" for a pin of the instance of
# that name, so such a net is renamed here; this is a change to the stand-in
# only, and the sign-off layout keeps whatever names the flow gave
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from their instances: $renamed"

# parasitics
# the estimate takes the layers' resistance and capacitance alone, so one
# file serves both corners; names that hold a slash are flat names, so the
# file declares another divider, as the sign-off extraction writes it
file mkdir $out/parasitics $out/layout
set raw $out/parasitics/estimate.spef
estimate_parasitics -placement -spef_file $raw
set file [open $raw r]
set text [read $file]
close $file
file delete $raw
if {[regexp -line {^\*D_NET \S*[^\\\s]/} $text]} {
  regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
}
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  write_text $out/parasitics/$corner.spef $text
}

# netlist without the cells that have no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "wrote $out/layout/final.v and the parasitics of both corners"
