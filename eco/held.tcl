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

# a wire as text, its shapes sorted, to compare across sessions
proc wire_print {wire} {
  set print {}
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
