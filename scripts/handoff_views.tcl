set handoff $::env(HANDOFF)
set out $::env(HANDOFF_CHECK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc verdict {view problems summary} {
  if {[llength $problems]} {
    puts "FAIL $view: [join $problems {; }]"
  } else {
    puts "PASS $view: $summary"
  }
}

# kit views, as the flow reads them
foreach lef [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef] {
  read_lef $lef
}

# stream extents
array set stream {}
if {![catch {open $out/gds_sizes.txt} file]} {
  foreach line [split [read $file] \n] {
    if {[llength $line] == 5} {
      set stream([lindex $line 0]) [lrange $line 1 end]
    }
  }
  close $file
}

# abstracts
# The LEF reader takes a file that stops after its macro's END without
# complaint, so the file's last line is checked as well.
set db [ord::get_db]
foreach name {tfb_channel tfb_chip} {
  set problems {}
  set summary ""
  set path $handoff/$name.lef
  if {[catch {read_lef $path} message]} {
    verdict $name.lef [list "read_lef failed ($message)"] ""
    continue
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if {[lindex [split $text \n] end] ne "END LIBRARY"} {
    lappend problems "the file does not end with END LIBRARY"
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    verdict $name.lef [concat $problems [list "no macro $name"]] ""
    continue
  }
  set signal 0
  set supply 0
  set shapes 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      incr signal
    }
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  lassign [$master getOrigin] origin_x origin_y
  if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
  }
  if {$origin_x != 0 || $origin_y != 0} {
    lappend problems "origin $origin_x $origin_y, not 0 0"
  }
  if {![info exists stream($name)]} {
    lappend problems "no extent of $name.gds to compare with"
  } else {
    lassign $stream($name) left bottom right top
    if {abs($left) > 0.0005 || abs($bottom) > 0.0005 || abs($right - $width) > 0.0005 || abs($top - $height) > 0.0005} {
      lappend problems [format "%.3f by %.3f um, while %s.gds spans (%.3f, %.3f) to (%.3f, %.3f)" \
        $width $height $name $left $bottom $right $top]
    }
  }
  set summary [format "class %s, %.3f by %.3f um as its stream, %d signal and %d supply pins, %d pin shapes" \
    [$master getType] $width $height $signal $supply $shapes]
  verdict $name.lef $problems $summary
}

# bond pad centres for the pin list
set chip [$db findMaster tfb_chip]
if {$chip ne "NULL"} {
  set file [open $out/lef_pads.csv w]
  puts $file "pin,x_um,y_um"
  foreach mterm [$chip getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $file [format "%s,%.3f,%.3f" [$mterm getName] \
          [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}] \
          [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
      }
    }
  }
  close $file
}

# partition pins of the abstract
set channel [$db findMaster tfb_channel]
array set lef_direction {}
set lef_supplies {}
if {$channel ne "NULL"} {
  foreach mterm [$channel getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$mterm getName]
    } else {
      set lef_direction([$mterm getName]) [string tolower [$mterm getIoType]]
    }
  }
}

proc nominal {path} {
  set file [open $path]
  set text [read $file 20000]
  close $file
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      return ""
    }
    lappend values [expr {double($value)}]
  }
  return $values
}

# timing views
# Each view must hold every signal pin of the abstract with its direction and
# no other, bus names and the abstract's supplies aside, and must carry the
# voltage and temperature of the kit's corner of the same name.
array set kit_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner {slow typ fast} {
  set view tfb_channel_$corner.lib
  set path $handoff/$view
  if {[catch {read_liberty $path} message]} {
    verdict $view [list "read_liberty failed ($message)"] ""
    continue
  }
  set problems {}
  set cells [get_lib_cells -quiet tfb_channel_$corner/*]
  if {[llength $cells] != 1 || [get_name $cells] ne "tfb_channel"} {
    verdict $view [list "library tfb_channel_$corner holds [llength $cells] cells ([get_name $cells]), not tfb_channel alone"] ""
    continue
  }
  set names {}
  array unset lib_direction
  foreach pin [get_lib_pins tfb_channel_$corner/tfb_channel/*] {
    set lib_direction([get_name $pin]) [get_property $pin direction]
  }
  set bits {}
  foreach name [array names lib_direction] {
    if {[array names lib_direction "$name\\\[*"] ne "" || $name in $lef_supplies} {
      continue
    }
    lappend bits $name
  }
  if {$channel eq "NULL"} {
    lappend problems "not compared with tfb_channel.lef, which was not read"
  } else {
    set missing {}
    set extra {}
    set turned {}
    foreach name [lsort [array names lef_direction]] {
      if {![info exists lib_direction($name)]} {
        lappend missing $name
      } elseif {$lib_direction($name) ne $lef_direction($name)} {
        lappend turned "$name $lib_direction($name)"
      }
    }
    foreach name [lsort $bits] {
      if {![info exists lef_direction($name)]} {
        lappend extra $name
      }
    }
    foreach {list text} [list $missing "LEF pins missing" $extra "pins not in the LEF" $turned "directions unlike the LEF's"] {
      if {[llength $list]} {
        lappend problems "[llength $list] $text: [lrange $list 0 4][expr {[llength $list] > 5 ? " ..." : ""}]"
      }
    }
  }
  set ours [nominal $path]
  set theirs [nominal $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$kit_corner($corner).lib]
  if {$ours eq "" || $theirs eq ""} {
    lappend problems "no nom_voltage and nom_temperature to compare with the kit's $kit_corner($corner)"
  } elseif {$ours ne $theirs} {
    lappend problems "nominal [lindex $ours 0] V, [lindex $ours 1] C, while the kit's $kit_corner($corner) is [lindex $theirs 0] V, [lindex $theirs 1] C"
  }
  verdict $view $problems \
    [format "cell tfb_channel at %.2f V, %.0f C, %d signal pins, those of tfb_channel.lef with their directions" \
      [lindex $ours 0] [lindex $ours 1] [llength $bits]]
}
