set project [file normalize [file dirname [info script]]/..]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# libraries
# the kit has its SRAM views at -55 C only, so those stand in at the fast corner
proc corner_libraries {corner} {
  set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
  switch -- $corner {
    slow_1p08V_125C {
      set cells slow_1p08V_125C
      set memory slow_1p08V_125C
      set pads slow_1p08V_3p0V_125C
    }
    fast_1p32V_m40C {
      set cells fast_1p32V_m40C
      set memory fast_1p32V_m55C
      set pads fast_1p32V_3p6V_m40C
    }
    default {
      fail "no libraries for corner $corner"
    }
  }
  # the standard cells' Liberty of the flow's platform, which the flow and
  # the sign-off's timing read; STDCELL_LIB_DIR names another folder, and an
  # empty one the kit's
  set cell_dir [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
  if {[info exists ::env(STDCELL_LIB_DIR)]} {
    set cell_dir $::env(STDCELL_LIB_DIR)
    if {$cell_dir eq ""} {
      set cell_dir $kit/sg13g2_stdcell/lib
    }
  }
  set libraries [list $cell_dir/sg13g2_stdcell_$cells.lib]
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$memory.lib
  }
  lappend libraries $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  return $libraries
}

proc read_libraries {corner} {
  foreach library [corner_libraries $corner] {
    if {[catch {read_liberty [readable $library]} message]} {
      fail "cannot read $library: $message"
    }
  }
}

# flat chip
# tfb_channel resolves to the partition netlist only while no Liberty cell of
# that name is loaded
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}

proc link_flat_chip {} {
  set chip [readable [setting CHIP_NETLIST]]
  set channel [readable [setting CHANNEL_NETLIST]]
  if {[get_lib_cells -quiet */tfb_channel] ne ""} {
    fail "a Liberty view of tfb_channel is loaded, so the partitions would not be expanded"
  }
  sta::redirect_string_begin
  set failed [catch {
    read_verilog $channel
    read_verilog $chip
    link_design tfb_chip
  } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed || ![sta::network_is_linked]} {
    fail "cannot link tfb_chip from $chip and $channel: $message"
  }
  # bond pads are cover cells with a pin on the port net and no Liberty view
  foreach line [split $log \n] {
    if {[string match Warning* $line] && ![regexp {module bondpad_70x70 not found} $line]} {
      fail "linking tfb_chip: $line"
    }
  }
  foreach partition $::partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
      fail "$partition is not expanded from the partition netlist"
    }
    set leaves [llength [get_cells -quiet $partition/*]]
    if {$leaves < 1000} {
      fail "$partition holds $leaves cells after linking"
    }
  }
}

# parasitics
# the partition's file is read once for each instance
proc read_parasitics {} {
  set chip_file [readable [setting CHIP_SPEF]]
  set channel_file [readable [setting CHANNEL_SPEF]]
  set reads [list $chip_file {}]
  foreach partition $::partitions {
    lappend reads $channel_file $partition
  }
  foreach {file path} $reads {
    set options {}
    if {$path ne ""} {
      lappend options -path $path
    }
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$options $file} message]
    set log [sta::redirect_string_end]
    if {$failed} {
      fail "cannot read $file: $message"
    }
    set warnings [regexp -all -line {^Warning} $log]
    if {$warnings} {
      puts -nonewline $log
      fail "$warnings warnings reading $file[expr {$path ne {} ? " for $path" : {}}]"
    }
  }
}

# annotation
# the nets between a port and its pad cell carry the board load and may have
# no wire, so they are counted apart from the drivers inside the pad ring
proc check_annotation {report_file} {
  set limit 10
  if {[info exists ::env(UNANNOTATED_LIMIT)] && $::env(UNANNOTATED_LIMIT) ne ""} {
    set limit $::env(UNANNOTATED_LIMIT)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  write_text $report_file $text
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unreadable parasitic annotation report $report_file"
  }
  set board 0
  set core {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[get_ports -quiet $name] ne ""} {
      incr board
    } elseif {$pin ne "" && [get_property $pin lib_pin_name] eq "pad" &&
              [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr board
    } else {
      lappend core $name
    }
  }
  if {[llength $core] + $board != $unannotated + $partial} {
    fail "unparsed lines in the parasitic annotation report $report_file"
  }
  if {[llength $core] > $limit} {
    fail "[llength $core] drivers inside the pad ring lack parasitics, above $limit (see $report_file)"
  }
  return [list [llength $core] $board]
}

# constraints
# sourced as the sign-off run sources them, with the tree declared built
proc read_chip_constraints {mode} {
  set sdc [readable [setting CHIP_SDC]]
  set ::MODE $mode
  set ::env(MODE) $mode
  set ::clock_tree_built 1
  set here [pwd]
  cd $::project
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set log [sta::redirect_string_end]
  cd $here
  puts -nonewline $log
  if {$failed} {
    fail "cannot read $sdc: $message"
  }
  if {[regexp -line {^Warning.*} $log warning]} {
    fail "$sdc: $warning"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc load_flat_chip {mode corner} {
  read_libraries $corner
  link_flat_chip
  read_chip_constraints $mode
  read_parasitics
}

# clock arrivals
# {clock {{rise|fall} {min|max}} {seconds source-edge}} at a pin, each time
# counted from the clock's source edge
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        set key [list $transition $side]
        if {![dict exists $found $clock $key] ||
            [tcl::mathfunc::$side $time [lindex [dict get $found $clock $key] 0]] == $time} {
          dict set found $clock $key [list $time $source]
        }
      }
      $paths finish
    }
  }
  return $found
}

# clocking transition
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# session logs
# {status line}; a session's log ends with its last line and "exit STATUS"
proc session_result {log} {
  if {![file readable $log]} {
    return [list 1 "FAIL no log $log"]
  }
  set file [open $log r]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  if {![regexp {^exit (\d+)$} [lindex $lines end] -> status]} {
    return [list 1 "FAIL $log ends without an exit status"]
  }
  return [list $status [lindex $lines end-1]]
}
