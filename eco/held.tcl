# held wires: the route stage of the ECO (eco/route.tcl) routes the changed
# nets with every released wire standing

# the shapes of a routed net, segments and vias, in the wire's own order
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [odb::dbShape_getTechLayer $shape] \
          [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# The detailed router's patches (minimum-area and notch fills, RECT in DEF)
# are no path shapes, and the path iterator passes over them. They are read
# here from the wire's own codes: a RECT code (14) and its three operands
# hold the corners' offsets from the point before it, whose layer and place
# the decoder gives. The clock stage's and each repair round's extraction
# drop them from every wire of the database, and without them the routing
# check found 8,206 Metal2 minimum-area faults (run eco-signoff-2)
proc wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set x ""
  set y ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {![llength $offsets] || $x eq ""} {
        odb::delete_dbWireDecoder $decoder
        error "a patch of [[$wire getNet] getName] has no point before it or no offsets"
      }
      lassign [lindex $offsets 0] dx1 dy1 dx2 dy2
      set offsets [lrange $offsets 1 end]
      lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $offsets]} {
    error "[llength $offsets] patches of [[$wire getNet] getName] were not met by the decoder"
  }
  return $patches
}

# a wire as text, its shapes and patches sorted, to compare across sessions
proc wire_print {wire} {
  set print {}
  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    lappend print "patch [$layer getName] $x1 $y1 $x2 $y2"
  }
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      lappend print "via [$via getName] $x $y"
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend print "rect [$layer getName] $x1 $y1 $x2 $y2"
    }
  }
  return [lsort $print]
}

# The detailed router reads a routed net's wires back from the database
# and cannot do so at the off-grid pins of the top's SRAMs, pads and
# partitions (DRT-1010, run eco-route-1). A held net is therefore made
# special for the length of a route, its own shapes copied as special wires
# that both routers take as obstructions and neither routes; its wires
# stay in the database untouched, and release_held takes the copies away.
# Its guides from the released route are dropped. On a database read from
# the released .odb the detailed router stopped with a corrupted heap at its
# end; read from DEF it did not (runs eco-route-5 and eco-route-6), so the
# route stage works on the design as DEF
proc hold_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      }
    }
    # the patches too: routed beside held wires without them, new wires
    # took their place, and copied back after the route they made 166 Metal2
    # spacing and notch faults and 5 shorts (run eco-signoff-3)
    foreach patch [wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
    # the released route's guides would reach the detailed router as
    # guides of a net that it does not route (DRT-0218)
    $net clearGuides
    $net setSpecial
    # the detailed router destroys the wires of every net at its end, special
    # ones too, so the wire is kept detached from its net meanwhile
    dict set ::detached_wires [$net getName] [list $wire $swire]
    $wire detach
  }
}

set detached_wires [dict create]
proc release_held {nets} {
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $::detached_wires $name]} {
      continue
    }
    lassign [dict get $::detached_wires $name] wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    dict unset ::detached_wires $name
  }
}

# The design read from DEF has lost the module hierarchy of the released
# database, and the timer then finds no net below the top by its path: the
# extraction of a DEF session annotated none of them, and showed the kick
# capture SRAM's data pins at -0.138 ns of hold where the same wires, read
# into the released database, keep +0.100 ns (run eco-route-11). Timing,
# repair and the stage's result therefore stay in the released database,
# and a route's result comes back to it from the DEF that the route wrote:
# the cells that the route added (antenna diodes) with their pins' nets, and
# the wires of every net whose wires differ, copied shape for shape from a
# second database that holds the DEF
proc import_routed {def} {
  global lefs
  set block [ord::get_db_block]
  set db [ord::get_db]
  set routed_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $routed_db $lef
  }
  odb::read_def [$routed_db getTech] $def
  set routed [[$routed_db getChip] getBlock]
  set added 0
  foreach routed_inst [$routed getInsts] {
    set name [$routed_inst getName]
    set master [[$routed_inst getMaster] getName]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [$routed_inst getOrient]
      $inst setLocation {*}[$routed_inst getLocation]
      $inst setPlacementStatus [$routed_inst getPlacementStatus]
      incr added
    } elseif {[[$inst getMaster] getName] ne $master ||
              [$inst getLocation] ne [$routed_inst getLocation]} {
      error "the routed DEF holds $name as $master at [$routed_inst getLocation], the database as [[$inst getMaster] getName] at [$inst getLocation]"
    }
  }
  if {[llength [$routed getInsts]] != [llength [$block getInsts]]} {
    error "the routed DEF holds [llength [$routed getInsts]] cells, the database [llength [$block getInsts]]"
  }
  set connected 0
  set copied 0
  foreach routed_net [$routed getNets] {
    if {[$routed_net getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$block findNet [$routed_net getName]]
    if {$net eq "NULL"} {
      error "the routed DEF holds net [$routed_net getName], which the database does not"
    }
    foreach routed_iterm [$routed_net getITerms] {
      set iterm [[$block findInst [[$routed_iterm getInst] getName]] findITerm [[$routed_iterm getMTerm] getName]]
      if {[$iterm getNet] ne $net} {
        if {[$iterm getNet] ne "NULL"} {
          error "pin [[$routed_iterm getInst] getName]/[[$routed_iterm getMTerm] getName] is on [[$iterm getNet] getName] in the database and on [$net getName] in the routed DEF"
        }
        $iterm connect $net
        incr connected
      }
    }
    if {[net_pins $net] ne [net_pins $routed_net]} {
      error "net [$net getName] has other pins in the routed DEF"
    }
    set routed_wire [$routed_net getWire]
    set wire [$net getWire]
    if {$routed_wire eq "NULL"} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr copied
      }
      continue
    }
    if {$wire ne "NULL"} {
      if {[wire_print $wire] eq [wire_print $routed_wire]} {
        continue
      }
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $routed_wire
    if {[wire_print $wire] ne [wire_print $routed_wire]} {
      error "the wires of [$net getName] changed in the copy from the routed DEF"
    }
    incr copied
  }
  odb::dbDatabase_destroy $routed_db
  puts "import: $added cells added, $connected pins connected, $copied nets took the routed DEF's wires"
}

# a second database holding a design read from DEF, whose wires can be
# copied into the first
proc open_copy {path} {
  global lefs
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  odb::read_def [$db getTech] $path
  return $db
}

# The resizer takes the wires off every net of a cell whose size it changes,
# and a released cell that it sized is put back to its own size and place:
# 26 released cells sized in the global-route repair left 49 held nets
# without wires (run eco-route-12). Each held net without wires takes them
# again from the copy, if the copy's net has the same pins; so does each of
# the nets given instead
proc restore_held_wires {copy_db {nets ""}} {
  set copy [[$copy_db getChip] getBlock]
  set restored 0
  if {$nets eq ""} {
    set nets [held_nets]
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      continue
    }
    set source [$copy findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL" || [net_pins $source] ne [net_pins $net]} {
      continue
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    if {[wire_print $wire] ne [wire_print [$source getWire]]} {
      error "the wires of [$net getName] changed in the copy back"
    }
    incr restored
  }
  return $restored
}

# Each named net takes the copy's wires, if the copy's net has the same pins.
# An extraction drops the router's patches from every wire of the database
# (wire_patches) and writes each wire again as one connected path: a held
# wire that kept its shapes then went out to DEF as a path where the
# released DEF has separate segments, and the stream drew the short stub
# from an SRAM's pin to a jog of u_oscillator/table_rdata[15] with a notch
# at the corner, one Metal2 width and one spacing marker that the released
# layout does not have (run eco-signoff-4). So a session that extracts
# copies every wire back from the DEF that it read before it writes the
# database, whether or not its shapes changed
proc copy_wires {copy_db nets} {
  set copy [[$copy_db getChip] getBlock]
  set copied 0
  foreach net $nets {
    set source [$copy findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL" || [net_pins $source] ne [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    if {[wire_print $wire] ne [wire_print [$source getWire]]} {
      error "the wires of [$net getName] changed in the copy"
    }
    incr copied
  }
  return $copied
}

# the nets that carry signals
proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
