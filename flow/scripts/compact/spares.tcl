# Spare cell clusters of the compact variant, placed after global placement
#
# The free core (core less the banks' keep-outs) is cut into rectangles,
# and each rectangle gets a grid of clusters at about COMPACT_SPARE_PITCH
# um. A cluster is one row of cells with its own tie cells. Its gates and
# ties are FIRM (fixed) and dont_touch. Its flop is FIXED but not dont_touch,
# because the clock tree builder stops on a dont_touch flop (ODB-0370).
# Clusters stay out of the bands where the fill and drain port wires enter
# (COMPACT_SPARE_PIN_DEPTH um from the pin edge, over the pins' span).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach name {COMPACT_SPARE_PITCH COMPACT_SPARE_PIN_DEPTH COMPACT_SPARE_VT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 190 "Spare cells: flow setting $name is missing"
  }
}
set pitch [expr {round($::env(COMPACT_SPARE_PITCH) * $dbu)}]
set pin_depth [expr {round($::env(COMPACT_SPARE_PIN_DEPTH) * $dbu)}]
set vt $::env(COMPACT_SPARE_VT)

# Cluster content: name, master, and each input tied low (0) or high (1)
set cluster [list \
  lo     TIELOx1_ASAP7_75t_L     {} \
  hi     TIEHIx1_ASAP7_75t_L     {} \
  inv0   INVx2_ASAP7_75t_$vt     {A 0} \
  inv1   INVx2_ASAP7_75t_$vt     {A 0} \
  buf0   BUFx2_ASAP7_75t_$vt     {A 0} \
  buf1   BUFx2_ASAP7_75t_$vt     {A 0} \
  nand2  NAND2x1_ASAP7_75t_$vt   {A 0 B 0} \
  nor2   NOR2x1_ASAP7_75t_$vt    {A 0 B 0} \
  aoi21  AOI21x1_ASAP7_75t_$vt   {A1 0 A2 0 B 0} \
  oai21  OAI21x1_ASAP7_75t_$vt   {A1 0 A2 0 B 0} \
  aoi22  AOI22x1_ASAP7_75t_$vt   {A1 0 A2 0 B1 0 B2 0} \
  xnor2  XNOR2x1_ASAP7_75t_$vt   {A 0 B 0} \
  flop   DFFASRHQNx1_ASAP7_75t_L {CLK 0 D 0 RESETN 1 SETN 1}]

set width 0
foreach {name master_name pins} $cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 191 "Spare cells: no master $master_name"
  }
  dict set masters $name $master
  incr width [$master getWidth]
}

# Keep-outs, fixed cells and pin bands, as rectangles {x0 y0 x1 y1}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_bands {}
foreach bus {fill drain} {
  set x0 {}
  set x1 {}
  foreach bterm [$block getBTerms] {
    if {![string match ${bus}_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend x0 [$box xMin]
      lappend x1 [$box xMax]
      set y [$box yMin]
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$x0] - $pin_depth / 4}]
  set x1 [expr {[tcl::mathfunc::max {*}$x1] + $pin_depth / 4}]
  if {$y < ([$core yMin] + [$core yMax]) / 2} {
    lappend pin_bands [list $x0 [$core yMin] $x1 [expr {[$core yMin] + $pin_depth}]]
  } else {
    lappend pin_bands [list $x0 [expr {[$core yMax] - $pin_depth}] $x1 [$core yMax]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Free rectangles: horizontal bands between keep-out edges, and in each
# band the spans that no keep-out covers
set edges [list [$core yMin] [$core yMax]]
foreach box $keepouts {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -integer -unique $edges]
set free {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} continue
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by0 >= $y1 || $by1 <= $y0} continue
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $sx0} { lappend cut [list $sx0 $bx0] }
      if {$bx1 < $sx1} { lappend cut [list $bx1 $sx1] }
    }
    set spans $cut
  }
  foreach span $spans {
    lappend free [list [lindex $span 0] $y0 [lindex $span 1] $y1]
  }
}

# Bands with the same spans are one rectangle
set merged {}
foreach box [lsort -command {apply {{a b} {
  if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
  return [expr {[lindex $a 1] - [lindex $b 1]}]}}} $free] {
  set last [lindex $merged end]
  if {$last ne "" && [lindex $last 0] == [lindex $box 0] && [lindex $last 2] == [lindex $box 2]
      && [lindex $last 3] == [lindex $box 1]} {
    lset merged end 3 [lindex $box 3]
  } else {
    lappend merged $box
  }
}

# Cluster targets: each rectangle split into about pitch-sized cells
set targets {}
foreach box $merged {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $pitch))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2 * $rows)}]
      foreach band $pin_bands {
        lassign $band bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set y [expr {$by0 == [$core yMin] ? $by1 + $dbu : $by0 - $dbu}]
        }
      }
      lappend targets [list $x $y $box]
    }
  }
}

# Occupied spans of every row: fixed cells (taps, banks)
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  dict for {y row} $rows_by_y {
    if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest legal place for one cluster row: rows nearest the target first,
# then sites nearest it, inside the target's rectangle
proc cluster_place {target width} {
  upvar rows_by_y rows_by_y taken taken keepouts keepouts pin_bands pin_bands
  upvar site_width site_width row_height row_height dbu dbu
  lassign $target x y box
  lassign $box rx0 ry0 rx1 ry1
  set candidates {}
  dict for {row_y segments} $rows_by_y {
    if {$row_y < $ry0 || $row_y + $row_height > $ry1} continue
    foreach segment $segments {
      lassign $segment row row_x0 row_x1
      if {$row_x1 <= $rx0 || $row_x0 >= $rx1} continue
      lappend candidates [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y $row $row_x0 $row_x1]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y row row_x0 row_x1
    if {$distance > 5 * $dbu} break
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
      set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set x0 [expr {$start + $shift}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < max($row_x0, $rx0) || $x1 > min($row_x1, $rx1)} continue
      if {![span_free $spans $x0 $x1]} continue
      set place [list $x0 $row_y $x1 [expr {$row_y + $row_height}]]
      set clear 1
      foreach other [concat $keepouts $pin_bands] {
        if {[overlaps $place $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $row $x0 $row_y]
      }
    }
  }
  return ""
}

# Clusters
set count 0
set kept {}
set unplaced 0
foreach target [lsort -command {apply {{a b} {
  if {[lindex $a 1] != [lindex $b 1]} { return [expr {[lindex $a 1] - [lindex $b 1]}] }
  return [expr {[lindex $a 0] - [lindex $b 0]}]}}} $targets] {
  set place [cluster_place $target $width]
  if {$place eq ""} {
    incr unplaced
    utl::warn FLW 192 "Spare cells: no room for a cluster near [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]"
    continue
  }
  lassign $place row x row_y
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  set prefix [format spare_c%03d $count]
  set orient [$row getOrient]

  foreach {name master_name pins} $cluster {
    set inst [odb::dbInst_create $block [dict get $masters $name] ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict set cells $name $inst
    incr x [[dict get $masters $name] getWidth]
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells lo] findITerm L] connect $low
  [[dict get $cells hi] findITerm H] connect $high
  foreach {name master_name pins} $cluster {
    foreach {pin level} $pins {
      [[dict get $cells $name] findITerm $pin] connect [expr {$level ? $high : $low}]
    }
  }
  lappend kept $low $high
  dict for {name inst} $cells {
    if {$name ne "flop"} {
      lappend kept $inst
    }
  }
  incr count
}

# Supply pins first: global_connect skips dont_touch cells
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

if {$unplaced} {
  utl::error FLW 193 "Spare cells: $unplaced of [llength $targets] clusters found no room"
}
puts [format "Spare cells: %d clusters of %d cells (%.3f um wide) in %d rectangles of the free core, pitch %.1f um" \
  $count [expr {[llength $cluster] / 3}] [expr {double($width) / $dbu}] [llength $merged] [expr {double($pitch) / $dbu}]]
