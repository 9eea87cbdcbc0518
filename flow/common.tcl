set level $::env(LEVEL)
set project [file normalize [file dirname [info script]]/..]
set build $project/build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build/reports

# views: lef from the flow's platform; the standard cells' liberty from the
# flow's platform as well, the one that the sign-off's timing reads, and the
# other liberty from the kit (synthesis maps to the kit's standard-cell
# liberty, whose cells and functions are the same). The kit's standard-cell liberty is a later
# revision with other delay tables: on one routed chip database and one
# extraction it read func setup at slow as -0.157 ns where the platform's read
# -0.026 ns, the sign-off's figure (run chip-route-25, DAC stage)
set lefs [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

if {$level eq "tfb_chip"} {
  lappend lefs \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $project/build/tfb_channel/views/tfb_channel.lef
  lappend libs(slow) \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $project/build/tfb_channel/views/tfb_channel_slow.lib
  lappend libs(fast) \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $project/build/tfb_channel/views/tfb_channel_fast.lib
}

# corners
# setup is judged at slow and hold at both, so the flow repairs against both
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# a detailed route that leaves violations stops the flow: the database is
# kept beside the stage's name for inspection, and no stage follows
proc stop_on_route_violations {name report} {
  set drvs [drt::detailed_route_num_drvs]
  if {$drvs != 0} {
    save_stage ${name}_failed
    error "the detailed route of $name left $drvs violations ($report)"
  }
}

# clock nets above the leaves are given TopMetal1 and TopMetal2 at the top.
# Left free from Metal3 up, the trunk's span into the central band took
# TopMetal1 in the first route and Metal3 and Metal4 in the route after the
# trims, at 1,860 ohm against 707, so every core_clk sink came 0.4 ns later
# and the trims, measured on one route, missed on the next (run chip-route-19).
# The global router lays only part of them there (Genesee-TFB plan, Clock tree)
set clock_bottom Metal3
if {$level eq "tfb_chip"} {
  set clock_bottom TopMetal1
}

# TopMetal2 lines wider than 5.0 um, the chip's core ring and the straps to
# its supply pads, want 5.0 um of any line beside them over a parallel run of
# more than 50 um (the kit's rule TM2.bR), which the technology LEF does not
# carry: a clock trunk ran 775 um at 2.68 um from the ring (run
# chip-signoff-9). Obstructions 3.1 um wide around each such line, with the
# 2.0 um spacing that the detailed router keeps from them, hold its wires
# 5.1 um off. They stand only while the detailed router runs, because the
# global router, given them, moved the core_clk trunk and the host_clk feeds
# from TopMetal1 and TopMetal2 to Metal4 and Metal5
proc keep_off_wide_lines {} {
  global level
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set dbu [$block getDbUnitsPerMicron]
  set keep [expr {round(3.1 * $dbu)}]
  set wide [expr {round(5.0 * $dbu)}]
  set obstructions {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {min([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin]) <= $wide} {
          continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [expr {[$wire xMin] - $keep}] [expr {[$wire yMin] - $keep}] \
          [expr {[$wire xMax] + $keep}] [expr {[$wire yMax] + $keep}]]
      }
    }
  }
  if {$level eq "tfb_chip" && [llength $obstructions] == 0} {
    error "no TopMetal2 line wider than 5.0 um was found to keep wires off"
  }
  puts "keep-outs beside wide TopMetal2 lines: [llength $obstructions]"
  return $obstructions
}

proc release_wide_lines {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# the sign-off reads the flow's extraction with its capacitance unit scaled
# by corner, 12% more at slow and 12% less at fast; on the flow's nominal
# reading the routed top missed a setup path by 0.334 ns less, and the
# latches on delay-cell feeds lay 0.2 ns closer to the rest of the tree, than
# the sign-off found (runs chip-signoff-7 and chip-checks-12). The top's
# trims, repair and final reports read the extraction as the sign-off does;
# the estimates ahead of routing stay nominal, since scaled estimates slowed
# the global-route stage's repair past 45 minutes (run chip-route-12)
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_corner_spef {path} {
  set file [open $path]
  set text [read $file]
  close $file
  foreach corner $::corners {
    set scaled [file rootname $path]_$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::rc_scale($corner) PF" corner_text]} {
      error "no capacitance unit of 1 PF in $path"
    }
    set file [open $scaled w]
    puts -nonewline $file $corner_text
    close $file
    read_spef -corner $corner $scaled
  }
}

proc read_constraints {} {
  global project level
  set ::MODE func
  if {[info exists ::env(MODE)]} {
    set ::MODE $::env(MODE)
  }
  # a name that matches nothing is an error, not a warning
  sta::redirect_string_begin
  set sdc $project/constraints/$level.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[string match "*WARNING STA*" $messages]} {
    error "constraints name objects that do not exist"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # with both corners in one session, a forwarded clock's propagated latency
  # mixes them (slow data against a fast strobe), which shows the dac pins
  # several ns short and makes repair strip hold buffers; the flow leaves
  # those pins to its one-corner report, and the dac leaves are balanced by
  # construction
  if {$level eq "tfb_chip" && $::MODE eq "func" && [info exists ::clock_tree_built] && [llength $::corners] > 1} {
    set_false_path -to [get_ports dac_data*]
  }
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$level eq "tfb_chip"} {
  lappend dont_use sg13g2_IOPad*
}

# every macro inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "[$inst getName] is not placed"
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# the pad cell whose pad pin is on a port, not its bond pad
proc pad_of {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  error "no pad on $port"
}

# before the tree, a clock forwarded through a flop and a pad gets no latency
# from the timer, since its master is ideal; the flow sets it from the
# arrival at the pad's input and the pad's own delay, so that the data at the
# pins is judged against a clock that has passed the same kind of path. The
# arrival and delay are the slow corner's, the latest that the session holds,
# and the early latency takes the 5% derates off both sides, so the estimate
# serves setup at the slow corner and overstates the clock for hold at the fast
proc forwarded_latency {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach port [get_property $clock sources] {
      set pad [get_cells [pad_of [get_full_name $port]]]
      set input [get_pins -of_objects $pad -filter "lib_pin_name == c2p"]
      set edge [get_timing_edges -from $input -to [get_pins -of_objects $pad -filter "lib_pin_name == pad"]]
      foreach transition {rise fall} {
        set late [expr {[get_property $input arrival_max_$transition] + [get_property $edge delay_max_$transition]}]
        set_clock_latency -source -$transition -late $late $clock
        set_clock_latency -source -$transition -early [expr {$late * 0.95 / 1.05}] $clock
      }
    }
  }
}
