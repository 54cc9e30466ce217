# Bank placement of the compact variant
#
# As in the base floorplan: three mirrored pairs of 256x64 banks flush with
# the south edge, pins facing a channel inside each pair, two halos between
# the pairs; the two 256x256 banks flush with the north edge, mirrored with
# their pins facing a central channel as wide as the strip west of them, the
# east bank flush with the east edge. The middle pair's channel holds the
# fill pins and is sized for them by the outline script; the outer two
# share what the south edge has left.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set step [expr {round(0.432 * $dbu)}]

proc banks {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 140 "Bank placement: [llength $found] instances of $master_name, expected $count"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set property [odb::dbDoubleProperty_find $block compact_fill_channel]
if {$property eq "NULL"} {
  utl::error FLW 141 "Bank placement: no compact_fill_channel (the outline script writes it)"
}
set fill_channel [expr {round([$property getValue] * $dbu)}]

# Input banks, south edge: channels outer, fill, outer
set inputs [banks $block fakeram_256x64 6]
set input_width [[[lindex $inputs 0] getMaster] getWidth]
set gap [expr {2 * $halo}]
set outer [expr {($core_width - 6 * $input_width - $fill_channel - 2 * $gap) / 2}]
set outer [expr {($outer / $step) * $step}]
set min_rows [expr {round($::env(COMPACT_MIN_CHANNEL) * $dbu)}]
if {$outer - 2 * $halo < $min_rows} {
  utl::error FLW 142 "Bank placement: outer input channels of [expr {double($outer) / $dbu}] um, below [expr {double($min_rows + 2 * $halo) / $dbu}] um"
}
set channels [list $outer $fill_channel $outer]

set y [$core yMin]
set x [$core xMin]
for {set pair 0} {$pair < 3} {incr pair} {
  place_bank [lindex $inputs [expr {2 * $pair}]] $x $y MY
  set x [expr {$x + $input_width + [lindex $channels $pair]}]
  if {$pair == 2} {
    set x [expr {[$core xMax] - $input_width}]
  }
  place_bank [lindex $inputs [expr {2 * $pair + 1}]] $x $y R0
  set x [expr {$x + $input_width + $gap}]
}

# Output banks, north edge
set outputs [banks $block fakeram7_256x256 2]
set output_width [[[lindex $outputs 0] getMaster] getWidth]
set output_height [[[lindex $outputs 0] getMaster] getHeight]
set strip [expr {($core_width - 2 * $output_width) / 2}]
set strip [expr {($strip / $step) * $step}]
set y [expr {[$core yMax] - $output_height}]
place_bank [lindex $outputs 0] [expr {[$core xMin] + $strip}] $y MY
place_bank [lindex $outputs 1] [expr {[$core xMax] - $output_width}] $y R0

# Keep-outs: a halo around every bank here, and a hard blockage over each
# halo and bank after ORFS's macro placer has run (keepouts.tcl). That
# placer checks that the cells fit beside the fixed banks, and counts a
# bank under a blockage twice (MPL-0065 on this outline).
foreach inst [concat $inputs $outputs] {
  $inst setHalo $halo $halo $halo $halo 0
}

# Legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [concat $inputs $outputs]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 143 "Bank placement: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 144 "Bank placement: [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $placed]} {incr i} {
  set a [[lindex $placed $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set b [[lindex $placed $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 145 "Bank placement: [[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
    }
  }
}

puts [format "Bank placement: input channels %.3f, %.3f, %.3f um (rows %.3f, %.3f, %.3f um), output strip and channel %.3f um" \
  {*}[lmap c $channels {expr {double($c) / $dbu}}] {*}[lmap c $channels {expr {double($c - 2 * $halo) / $dbu}}] \
  [expr {double($strip) / $dbu}]]
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "Bank placement: %-44s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
