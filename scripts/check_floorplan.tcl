# Placed database and flow settings against the floorplan and scan targets

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flow setting $name is missing"
  }
  return [string trim $::env($name)]
}

set database $::env(RESULTS_DIR)/3_place.odb
if {![file exists $database]} {
  error "no placed database $database"
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc property {name} {
  set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$found eq "NULL"} {
    error "the database has no property $name (floorplan.tcl writes it)"
  }
  return [$found getValue]
}

# Utilization
#
# The base outline is sized for the synthesized cells and macros at the
# target utilization. Width and height are rounded to 0.432 and 2.16 um
# steps, which moves that figure by less than 0.5 points. After placement
# the figure also counts scan flops (SDFHx1 is 0.27 um wider than DFFHQNx1,
# about 2 points for 9,000 flops), taps and the buffers that placement
# removes and adds. Beyond 4 points the outline no longer fits the design
# and must be derived again.
#
# The compact outline is sized for the estimated routed cells at a target
# utilization of the free core (the core less the banks' keep-outs). The
# rounding of width and height lowers that figure by up to 1.5 points, and
# the placed cells, before the clock tree and the hold buffers, must lie
# below it.
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set aspect [setting CORE_ASPECT_RATIO]
if {[odb::dbDoubleProperty_find $block compact_keepout_area] eq "NULL"} {
  set target [setting CORE_UTILIZATION]
  set synth_utilization [property synth_utilization]
  if {abs($synth_utilization - $target) <= 0.5} {
    pass [format "outline at %.2f%% of the synthesized area (target %s%% +- 0.5)" $synth_utilization $target]
  } else {
    fail [format "outline at %.2f%% of the synthesized area, target %s%% +- 0.5" $synth_utilization $target]
  }
  set utilization [expr {100 * $used / $core_area}]
  if {abs($utilization - $target) <= 4.0} {
    pass [format "placed utilization %.2f%% (target %s%% +- 4)" $utilization $target]
  } else {
    fail [format "placed utilization %.2f%%, target %s%% +- 4" $utilization $target]
  }
} else {
  set target [setting COMPACT_CELL_UTILIZATION]
  set free [expr {$core_area / $dbu / $dbu - [property compact_keepout_area]}]
  set planned [expr {100 * [property compact_routed_cell_estimate] / $free}]
  if {$planned <= $target && $planned >= $target - 1.5} {
    pass [format "outline holds the estimated routed cells at %.2f%% of the free core (target %s%%, rounding down by up to 1.5)" $planned $target]
  } else {
    fail [format "outline holds the estimated routed cells at %.2f%% of the free core, target %s%% (down by up to 1.5)" $planned $target]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100 * $cells / $dbu / $dbu / $free}]
  if {$utilization <= $planned} {
    pass [format "placed cells at %.2f%% of the free core, below the planned %.2f%%" $utilization $planned]
  } else {
    fail [format "placed cells at %.2f%% of the free core, above the planned %.2f%%" $utilization $planned]
  }
}

set ratio [expr {double([$core dy]) / [$core dx]}]
if {abs($ratio - $aspect) <= 0.02} {
  pass [format "core %s x %s um, height/width %.3f" [um [$core dx]] [um [$core dy]] $ratio]
} else {
  fail [format "core height/width %.3f, target %s +- 0.02" $ratio $aspect]
}

# Macros
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set grid [$tech getManufacturingGrid]
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend inputs $inst }
    fakeram7_256x256 { lappend outputs $inst }
    default {
      if {[[$inst getMaster] isBlock]} {
        fail "unexpected macro [$inst getName]"
      }
    }
  }
}
if {[llength $inputs] != 6 || [llength $outputs] != 2} {
  fail "[llength $inputs] 256x64 and [llength $outputs] 256x256 banks, expected 6 and 2"
}

# The side of a bank on which its signal pins lie, from their placed shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] - [$box xMin] < [$box xMax] - [$pin xMin]} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west && !$east ? "west" : $east && !$west ? "east" : "both"}]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

set blockages [$block getBlockages]
set rows [$block getRows]
foreach inst [concat $inputs $outputs] {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  if {$orient in {R0 MY MX R180} && $status in {FIRM LOCKED} &&
      [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} {
    pass "$name $orient $status at ([um [$box xMin]], [um [$box yMin]]) on the grid"
  } else {
    fail "$name $orient $status at ([um [$box xMin]], [um [$box yMin]])"
  }

  # Keep-out: a halo, a hard blockage over it and no rows under it
  set halo [$inst getHalo]
  set keepout [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
                    [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
  lassign $keepout kx0 ky0 kx1 ky1
  set covered 0
  foreach blockage $blockages {
    set b [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$b xMin] <= $kx0 && [$b yMin] <= $ky0 &&
        [$b xMax] >= $kx1 && [$b yMax] >= $ky1} {
      set covered 1
    }
  }
  set row_inside 0
  foreach row $rows {
    set r [$row getBBox]
    if {[$r xMin] < $kx1 && [$r xMax] > $kx0 && [$r yMin] < $ky1 && [$r yMax] > $ky0} {
      incr row_inside
    }
  }
  if {$halo ne "NULL" && [$halo xMin] >= $halo_x && [$halo xMax] >= $halo_x &&
      [$halo yMin] >= $halo_y && [$halo yMax] >= $halo_y && $covered && !$row_inside} {
    pass "$name keep-out of [um $halo_x] x [um $halo_y] um"
  } else {
    fail "$name keep-out: halo [expr {$halo ne "NULL"}], blockage $covered, rows inside $row_inside"
  }
}

# Input banks flush with the south edge, in pairs facing each other
set inputs [lsort -command by_x $inputs]
foreach inst $inputs {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail "[$inst getName] is not flush with the south edge of the core"
  }
}
for {set pair 0} {$pair < [llength $inputs] / 2} {incr pair} {
  set west [lindex $inputs [expr {2 * $pair}]]
  set east [lindex $inputs [expr {2 * $pair + 1}]]
  if {[pin_side $west] eq "east" && [pin_side $east] eq "west"} {
    pass "input pair $pair: pins face the channel of [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] um"
  } else {
    fail "input pair $pair: pins on the [pin_side $west] and [pin_side $east] sides"
  }
}

# Output banks flush with the north edge, facing the central channel
set outputs [lsort -command by_x $outputs]
foreach inst $outputs {
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    fail "[$inst getName] is not flush with the north edge of the core"
  }
}
if {[llength $outputs] == 2} {
  lassign $outputs west east
  if {[pin_side $west] eq "east" && [pin_side $east] eq "west"} {
    pass "output pair: pins face the central channel of [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] um"
  } else {
    fail "output pair: pins on the [pin_side $west] and [pin_side $east] sides"
  }
}

# Pins
set max_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set wrong {}
set counts {south 0 north 0 west 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend wrong "$name unplaced"
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
        lappend wrong "$name on [[$box getTechLayer] getName]"
      }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
    }
  }
  if {[llength $boxes] == 0} {
    lappend wrong "$name has no pin shape"
    continue
  }
  set expected [expr {[string match fill_* $name] ? "south" : [string match drain_* $name] ? "north" : "west"}]
  if {$side ne $expected} {
    lappend wrong "$name on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
    continue
  }
  dict incr counts $side
  set box [lindex $boxes 0]
  switch $side {
    south {
      if {[llength $inputs] == 6 && ([$box xMin] < [[[lindex $inputs 2] getBBox] xMax] ||
                                     [$box xMax] > [[[lindex $inputs 3] getBBox] xMin])} {
        lappend wrong "$name is not in the channel of the middle input pair"
      }
    }
    north {
      if {[llength $outputs] == 2 && ([$box xMin] < [[[lindex $outputs 0] getBBox] xMax] ||
                                      [$box xMax] > [[[lindex $outputs 1] getBBox] xMin])} {
        lappend wrong "$name is not above the central channel"
      }
    }
    west {
      if {[llength $outputs] == 2 && [$box yMin] < [[[lindex $outputs 0] getBBox] yMin]} {
        lappend wrong "$name lies below the north-west strip"
      }
    }
  }
}
if {[llength $wrong]} {
  foreach line [lrange $wrong 0 19] {
    fail "pin $line"
  }
} else {
  pass "pins: [dict get $counts south] south (fill), [dict get $counts north] north (drain), [dict get $counts west] west"
}

# Routing and supply layers
set min_name [setting MIN_ROUTING_LAYER]
set max_name [setting MAX_ROUTING_LAYER]
if {$min_name eq "M2" && $max_name eq "M7"} {
  pass "signal routing $min_name to $max_name"
} else {
  fail "signal routing $min_name to $max_name, expected M2 to M7"
}
set level_min [$block getMinRoutingLayer]
set level_max [$block getMaxRoutingLayer]
if {$level_min != [[$tech findLayer M2] getRoutingLevel] || $level_max != [[$tech findLayer M7] getRoutingLevel]} {
  fail "the database routes on levels $level_min to $level_max, expected M2 to M7"
}

# Supply straps on M8 and M9 (rails aside, and the M5 and M6 straps that
# spread each bank's current over its M4 stripes), pins on the M9 straps, and
# no supply shape on M7 within a wire and a spacing of a reserved track
proc over_bank {box} {
  global inputs outputs halo_x halo_y
  foreach inst [concat $inputs $outputs] {
    set b [$inst getBBox]
    if {[$box xMin] >= [$b xMin] - $halo_x && [$box xMax] <= [$b xMax] + $halo_x &&
        [$box yMin] >= [$b yMin] - $halo_y && [$box yMax] <= [$b yMax] + $halo_y} {
      return 1
    }
  }
  return 0
}

set first [expr {round(0.016 * $dbu)}]
set pitch [expr {round(0.064 * $dbu)}]
set m7 [$tech findLayer M7]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set straps {}
  set stray {}
  set on_reserved 0
  set m7_shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getName] eq "M7"} {
            lappend shapes [list [expr {$x + [$part xMin]}] [expr {$x + [$part xMax]}]]
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {[$box getWireShapeType] eq "STRIPE"} {
          dict incr straps $layer
          if {$layer ni {M8 M9} && ![over_bank $box]} {
            dict incr stray $layer
          }
        }
        if {$layer eq "M7"} {
          lappend shapes [list [$box xMin] [$box xMax]]
        }
      }
      foreach shape $shapes {
        lassign $shape x0 x1
        incr m7_shapes
        set track [expr {($x0 + $x1) / 2 - $first}]
        set nearest [expr {$first + round(double($track) / (3 * $pitch)) * 3 * $pitch}]
        if {$x0 < $nearest + $clearance && $x1 > $nearest - $clearance} {
          incr on_reserved
        }
      }
    }
  }
  set layers [lsort [dict keys $straps]]
  if {"M8" in $layers && "M9" in $layers && [dict size $stray] == 0} {
    pass "$name straps on [join $layers {, }], all but M8 and M9 over the banks"
  } else {
    fail "$name straps on [join $layers {, }], away from the banks on [dict keys $stray]"
  }
  if {$on_reserved == 0 && $m7_shapes > 0} {
    pass "$name: $m7_shapes M7 via landings, none on a reserved track"
  } else {
    fail "$name: $on_reserved of $m7_shapes M7 shapes on or beside a reserved track"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[dict keys $pin_layers] eq {M9}} {
    pass "$name pins: [dict get $pin_layers M9] M9 straps"
  } else {
    fail "$name pins on [dict keys $pin_layers], expected M9 only"
  }
}

# Scan
#
# Every flop is a scan flop except those with no scan twin (DFFASRHQN, in
# the reset synchronizers). SE must come from scan_en, through buffers at
# most.
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no port scan_en"
}
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set plain {}
set scan 0
set kept 0
set enable_wrong 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    incr scan
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
      incr enable_wrong
    }
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
      incr stitched
    }
  } elseif {[regexp {^DFFASRHQN} $master]} {
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict incr plain $master
  }
}
if {[dict size $plain] == 0 && $scan > 0} {
  pass "$scan scan flops; $kept flops without a scan twin (DFFASRHQN)"
} else {
  fail "flops left without scan: $plain"
}
if {$enable_wrong == 0} {
  pass "every SE comes from scan_en"
} else {
  fail "$enable_wrong scan flops with SE not driven from scan_en"
}
puts "NOTE chains: [expr {$scan - $stitched}] of $scan SI pins still share their D net (chains not stitched)"

if {[llength $failures]} {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: passed"
