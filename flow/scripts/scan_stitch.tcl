# Scan chains, stitched by location after global placement

# Chains 0 to 7 take the clk flops and chain 8 the ring_clk flops. SDFHx1
# has only QN, so each chain inverts at every stage: the value shifted in at
# scan_in reaches the next flop's SI inverted, and a pattern loaded through
# n flops must be given with every other bit flipped. The reset
# synchronizers keep DFFASRHQN, which has no scan pins, so they are never
# collected here.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops by clock, each as {x y inst}
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 150 "Scan stitch: [$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Cut a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set k 0} {$k < $parts} {incr k} {
    set first [expr {$k * $count / $parts}]
    set last [expr {($k + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Order a region in horizontal stripes of about 2 um, north to south,
# alternately west to east and back. An even number of stripes starts and
# ends the chain on the region's west side.
proc serpentine {items} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ys [lmap item $items {lindex $item 1}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set stripes [expr {2 * max(1, round(double($top - $bottom) / (4.0 * $dbu)))}]
  set height [expr {double($top - $bottom + 1) / $stripes}]

  set rows {}
  foreach item $items {
    dict lappend rows [expr {int(($top - [lindex $item 1]) / $height)}] $item
  }
  set order {}
  set eastward 1
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $rows $stripe]} continue
    set sorted [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $rows $stripe]]
    lappend order {*}[lmap item $sorted {lindex $item 2}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Regions: clk in four bands of equal count from north to south, each cut
# in a west and an east half; ring_clk in one region
set chains {}
set bands [split_even [lsort -integer -index 1 -decreasing [dict get $flops clk]] 4]
foreach band $bands {
  foreach half [split_even [lsort -integer -index 0 $band] 2] {
    lappend chains [serpentine $half]
  }
}
lappend chains [serpentine [dict get $flops ring_clk]]

# No chain ends on a synchronizer's first stage, whose output would then
# reach scan_out. The last other flop moves to the end instead.
set first_stage_pattern {*/first_stage*}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {![string match $first_stage_pattern [[lindex $order $k] getName]]} break
  }
  if {$k < 0} {
    utl::error FLW 151 "Scan stitch: chain $chain holds only synchronizer first stages"
  }
  lset chains $chain [concat [lreplace $order $k $k] [list [lindex $order $k]]]
}

# Drivers that fed a scan_out port before, removed once they load nothing
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      utl::error FLW 152 "Scan stitch: scan_out was driven by [$inst getName] ($master)"
    }
    set next [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch: SI from scan_in or the flop before, scan_out from the last QN
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 153 "Scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  set previous [$scan_in getNet]
  set length 0.0
  set last_xy {}
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $qn connect $previous
    }

    lassign [$inst getLocation] x y
    if {$last_xy ne ""} {
      set length [expr {$length + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unloaded $old

  set clock [expr {$chain < 8 ? "clk" : "ring_clk"}]
  puts [format "Scan stitch: chain %d on %s, %d flops, %.0f um between flops, ends on %s" $chain $clock \
    [llength [lindex $chains $chain]] [expr {$length / $dbu}] [[lindex [lindex $chains $chain] end] getName]]
}
