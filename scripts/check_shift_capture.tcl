# openroad -exit -no_init scripts/check_shift_capture.tcl, with DATABASE naming
# a database of tfb_chip and, for a bad case, CASE naming a script that edits it
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

# the scan enable's source, walking up through buffers and delay cells
proc source_of {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
      set net [[[$driver getInst] findITerm pad] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "[[$driver getInst] getName] ($master)"
    }
  }
}

# the shift constraints take the adc capture flops' d pins off hold, which
# holds only if each is a scan flop whose next state is (SCE*SCD)+(!SCE*D) and
# whose SCE comes from scan_en through buffers alone
set faults {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_rx_lane[0-3]/capture_(low|high)\\?\[[0-7]\\?\]\$_DFF_[PN]_$} [$inst getName]]} {
    continue
  }
  incr count
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbpq_* $master]} {
    lappend faults "[$inst getName] is $master, not a scan flop"
    continue
  }
  set source [source_of [[$inst findITerm SCE] getNet]]
  if {$source ne "scan_en"} {
    lappend faults "[$inst getName] takes SCE from $source, not scan_en"
  }
}
if {$count != 64} {
  lappend faults "found $count adc capture flops, not 64"
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "FAIL shift-capture: [llength $faults] faults in $count adc capture flops"
  exit 1
}
puts "PASS shift-capture: every one of the $count adc capture flops takes SCE from scan_en through buffers"
