set handoff $::env(HANDOFF)
set style $::env(STYLE)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set session "sta $style $mode"

proc fail {message} {
  puts "FAIL $::session: $message"
  exit 1
}

# run a command, keeping what it reports; a warning fails the session
proc quiet {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    fail "$what: $warnings warnings, the first: [lindex [regexp -inline -line {^Warning.*$} $text] 0]"
  }
  return $text
}

# libraries at slow
foreach lib [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}

# netlists and parasitics
switch $style {
  partition {
    set top tfb_channel
    set netlists {tfb_channel.v}
  }
  abstract {
    set top tfb_chip
    set netlists {tfb_chip.v}
    quiet "read_liberty tfb_channel_slow.lib" {read_liberty $handoff/tfb_channel_slow.lib}
  }
  flat {
    set top tfb_chip
    set netlists {tfb_channel.v tfb_chip.v}
  }
  default {
    fail "no style $style"
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $handoff/$netlist} message]} {
    fail "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $top} message] || $message eq "0"} {
  fail "link_design $top failed ($message)"
}

# The chip's pad ring holds bond pads, corners and fillers, which have no
# timing view; any other cell without one is a fault of the views.
set physical {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_property $instance ref_name]
  set allowed 0
  foreach pattern $physical {
    if {[string match $pattern $cell]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend boxes "[get_full_name $instance] ($cell)"
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] instances without a timing view: [lrange $boxes 0 4]"
}

quiet "read_spef $top.spef" {read_spef $handoff/$top.spef}
set parasitics "$top.spef"
if {$style eq "flat"} {
  foreach index {0 1 2 3} {
    quiet "read_spef -path u_ch$index tfb_channel.spef" {read_spef -path u_ch$index $handoff/tfb_channel.spef}
  }
  append parasitics " and tfb_channel.spef on u_ch0 to u_ch3"
}
quiet "read_sdc $top.$mode.sdc" {read_sdc $handoff/$top.$mode.sdc}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "$top.$mode.sdc defines no clock"
}

# drivers without parasitics
# Only port nets may go without, since the pads' nets to the bond pads are
# kept from the router and a partition input may drive nothing.
set text [quiet "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text \
       -> unannotated list partial]} {
  fail "report_parasitic_annotation not understood"
}
set drivers [split [string trim $list] \n]
if {[llength $drivers] != $unannotated} {
  fail "report_parasitic_annotation gave $unannotated drivers and listed [llength $drivers]"
}
set inside {}
foreach driver $drivers {
  set driver [string trim $driver]
  if {[llength [get_ports -quiet $driver]]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1 && [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
    continue
  }
  lappend inside $driver
}
if {[llength $inside] || $partial} {
  fail "[llength $inside] drivers off the ports without parasitics ([lrange $inside 0 4]), $partial partly without"
}

# worst paths
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no worst slack (setup $setup, hold $hold)"
}
puts [format "PASS %s: %s linked from %s, %s and %s.%s.sdc read; clocks %d, worst setup %.3f ns, worst hold %.3f ns, drivers without parasitics %d, all on ports" \
  $session $top [join $netlists " and "] $parasitics $top $mode $clocks $setup $hold $unannotated]
