# Shapes of a routed net's wire: segments, vias and patches

# The path iterator leaves out the router's patches (RECT), and the decoder
# cannot return their rectangle from Tcl. A patch is therefore read from the
# wire's data, where its four offsets from the last point follow the RECT
# code at its junction.
proc rect_offsets {wire junction} {
  set offsets {}
  for {set index $junction} {$index < $junction + 4} {incr index} {
    lappend offsets [$wire getData $index]
  }
  return $offsets
}

# Each shape is {layer x1 y1 x2 y2} or {via name x y}
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via [$via getName] [$point x] [$point y]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [rect_offsets $wire [$decoder getJunctionId]] x1 y1 x2 y2
      lappend shapes [list [[$decoder getLayer] getName] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

# Highest routing level that a shape touches, the upper layer for a via
proc shape_level {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel]
  }
  set via [[ord::get_db_tech] findVia [lindex $shape 1]]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia [lindex $shape 1]]
  }
  return [[$via getTopLayer] getRoutingLevel]
}
