# Pins and outline of the abstract against the routed database

set views $::env(VIEWS_DIR)
set out $::env(VIEW_CHECK_DIR)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(VIEWS_SOURCE)/6_final.odb
set block [ord::get_db_block]
read_lef $views/lodgepole.lef
set master [[ord::get_db] findMaster lodgepole]
if {$master eq "NULL"} {
  error "View check: no macro lodgepole in $views/lodgepole.lef"
}

set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
set problems {}
lassign [$master getOrigin] origin_x origin_y
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0
    || $origin_x != -$x0 || $origin_y != -$y0} {
  lappend problems "SIZE [$master getWidth] x [$master getHeight] against the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
}

# Each rectangle as layer, the edges that it touches, and its corners
proc shape {box x0 y0 x1 y1 dx dy} {
  set left [expr {[$box xMin] + $dx}]
  set bottom [expr {[$box yMin] + $dy}]
  set right [expr {[$box xMax] + $dx}]
  set top [expr {[$box yMax] + $dy}]
  set edges {}
  if {$left == $x0} { lappend edges W }
  if {$right == $x1} { lappend edges E }
  if {$bottom == $y0} { lappend edges S }
  if {$top == $y1} { lappend edges N }
  return [list [[$box getTechLayer] getName] [join $edges ""] $left $bottom $right $top]
}

set database {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box $x0 $y0 $x1 $y1 0 0]
    }
  }
  dict set database [$bterm getName] [lsort $shapes]
}
set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box $x0 $y0 $x1 $y1 $x0 $y0]
    }
  }
  dict set abstract [$mterm getName] [lsort $shapes]
}

foreach name [lsort [dict keys $database]] {
  if {![dict exists $abstract $name]} {
    lappend problems "$name: in the database, not in the LEF"
    continue
  }
  set ours [dict get $database $name]
  set theirs [dict get $abstract $name]
  set our_layers [lsort -unique [lmap s $ours {lindex $s 0}]]
  set their_layers [lsort -unique [lmap s $theirs {lindex $s 0}]]
  set our_edges [lsort -unique [lmap s $ours {lindex $s 1}]]
  set their_edges [lsort -unique [lmap s $theirs {lindex $s 1}]]
  if {$our_layers ne $their_layers} {
    lappend problems "$name: layer $their_layers in the LEF, $our_layers in the database"
  } elseif {$our_edges ne $their_edges} {
    lappend problems "$name: edge '$their_edges' in the LEF, '$our_edges' in the database"
  } elseif {$ours ne $theirs} {
    lappend problems "$name: rectangles differ ([llength $theirs] in the LEF, [llength $ours] in the database)"
  }
}
foreach name [lsort [dict keys $abstract]] {
  if {![dict exists $database $name]} {
    lappend problems "$name: in the LEF, not in the database"
  }
}

set report [open $out/pins.txt w]
foreach problem $problems {
  puts $report $problem
}
set summary "View check pins: [dict size $abstract] LEF pins against [dict size $database] database pins, SIZE [expr {double($x1 - $x0) / [$block getDbUnitsPerMicron]}] x [expr {double($y1 - $y0) / [$block getDbUnitsPerMicron]}] um, [llength $problems] mismatches"
puts $report $summary
close $report
puts $summary
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "View check pins: FAIL"
}
puts "View check pins: PASS"
