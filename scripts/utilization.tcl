# Standard-cell utilization of the free core in a database
#
# The free core is the core less the banks and the hard blockages of their
# keep-outs, counted once where they overlap. Cells are the standard cells
# that carry logic, clock and repair buffers included; taps and fill are
# counted apart. Sign-off's utilization counts over the whole core instead.

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "utilization: no database (DATABASE=[expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}])"
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Keep-out rectangles clipped to the core, on a grid of their own edges
set boxes {}
proc clip {x0 y0 x1 y1} {
  global core
  return [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
               [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend boxes [clip [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set b [$blockage getBBox]
  lappend boxes [clip [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
set xs {}
set ys {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} continue
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
        set keepout [expr {$keepout + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}

set cells 0.0
set count 0
set other 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
      [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set other [expr {$other + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}

set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set free [expr {$core_area - $keepout}]
puts [format "utilization: %s" [file tail $::env(DATABASE)]]
puts [format "utilization: die %.3f x %.3f um = %.1f um2, core %.3f x %.3f um = %.1f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dx]) * [$die dy] / $um2}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / $um2}]]
puts [format "utilization: banks and keep-outs %.1f um2, free core %.1f um2" [expr {$keepout / $um2}] [expr {$free / $um2}]]
puts [format "utilization: %d cells %.1f um2, %.1f%% of the free core (taps and fill %.1f um2 apart)" \
  $count [expr {$cells / $um2}] [expr {100 * $cells / $free}] [expr {$other / $um2}]]
