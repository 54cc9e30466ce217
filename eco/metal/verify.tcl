# Metal-only ECO, session 4: the result against the released database

source [file join [file dirname [info script]] wire_shapes.tcl]

read_db $::env(METAL_ECO_RESULT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(METAL_ECO_TOP_LAYER)] getRoutingLevel]

proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set start_block [read_block $::env(RESULTS_DIR)/start.odb]
set routed_block [read_block $::env(RESULTS_DIR)/7_2_route.odb]

set changed {}
set list_file [open $::env(RESULTS_DIR)/7_1_changed_nets.txt]
foreach name [split [string trimright [read $list_file] \n] \n] {
  dict set changed $name 1
}
close $list_file

set failures 0
proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "Metal ECO verify: $message"
  }
  incr failures
}

# Cells, fill included
proc cell_key {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
foreach inst [$start_block getInsts] {
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL"} {
    fail "cell [$inst getName] is missing"
  } elseif {[cell_key $inst] ne [cell_key $now]} {
    fail "cell [$inst getName] was [cell_key $inst], is [cell_key $now]"
  }
}
if {[llength [$block getInsts]] != [llength [$start_block getInsts]]} {
  fail "[llength [$block getInsts]] cells against [llength [$start_block getInsts]]"
}
puts "Metal ECO verify: [llength [$start_block getInsts]] cells compared"

# Supply nets, blockages and ports
proc special_shapes {net} {
  set shapes {}
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

proc obstruction_list {block} {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

if {[obstruction_list $block] ne [obstruction_list $start_block]} {
  fail "the routing or placement blockages differ"
}
puts "Metal ECO verify: [llength [obstruction_list $start_block]] blockages compared"

proc port_box {bterm} {
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach bterm [$start_block getBTerms] {
  set now [$block findBTerm [$bterm getName]]
  if {$now eq "NULL" || [port_box $now] ne [port_box $bterm]} {
    fail "port [$bterm getName] differs"
  }
}

# Every net that the patch left alone, with its pins and every shape
proc net_terms {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set compared 0
set shapes 0
foreach net [$start_block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    continue
  }
  set now [$block findNet $name]
  if {$now eq "NULL"} {
    fail "net $name is missing"
    continue
  }
  if {[net_terms $net] ne [net_terms $now]} {
    fail "net $name has other pins"
  }
  if {[$net isSpecial]} {
    set before [special_shapes $net]
    set after [special_shapes $now]
  } else {
    set before [expr {[$net getWire] eq "NULL" ? {} : [wire_shapes [$net getWire]]}]
    set after [expr {[$now getWire] eq "NULL" ? {} : [wire_shapes [$now getWire]]}]
  }
  if {$before ne $after} {
    fail "net $name has other wires ([llength $before] shapes before, [llength $after] after)"
  }
  incr compared
  incr shapes [llength $before]
}
puts "Metal ECO verify: $compared unchanged nets compared, $shapes shapes"

# Changed nets: the routed wires, below the frozen masks
foreach name [dict keys $changed] {
  set old [$start_block findNet $name]
  if {$old ne "NULL" && [$old getWire] ne "NULL"} {
    foreach shape [wire_shapes [$old getWire]] {
      if {[shape_level $shape] > $top_level} {
        fail "net $name had a shape above $::env(METAL_ECO_TOP_LAYER) ($shape)"
      }
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set terms [llength [net_terms $net]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$terms > 1} {
      fail "net $name with $terms pins is not routed"
    }
    continue
  }
  set after [wire_shapes $wire]
  if {$after ne [wire_shapes [[$routed_block findNet $name] getWire]]} {
    fail "net $name differs from its route"
  }
  set layers {}
  foreach shape $after {
    if {[shape_level $shape] > $top_level} {
      fail "net $name has a shape above $::env(METAL_ECO_TOP_LAYER) ($shape)"
    }
    if {[lindex $shape 0] ne "via"} {
      dict incr layers [lindex $shape 0]
    }
  }
  puts [format "Metal ECO verify: changed net %s, %d pins, %d shapes, segments by layer %s" \
    $name $terms [llength $after] $layers]
}

# Router violations
set report $::env(REPORTS_DIR)/7_2_route_drc.rpt
if {![file exists $report]} {
  fail "no router report $report"
} else {
  set violations 0
  set report_file [open $report]
  foreach line [split [read $report_file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report_file
  puts "Metal ECO verify: $violations router violations"
  if {$violations > 0} {
    fail "the router left $violations violations"
  }
}

# Masks that the ECO leaves alone, for the sign-off configuration
set frozen {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend frozen [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $top_level} {
    lappend frozen [$layer getName]
  }
}
puts "Metal ECO verify: layers left as they were: $frozen"

if {$failures > 0} {
  utl::error FLW 230 "Metal ECO verify: $failures differences"
}
puts "Metal ECO verify: passed"
