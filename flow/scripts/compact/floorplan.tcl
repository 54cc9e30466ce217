# Core outline of the compact variant, from what the block holds
#
# The area is the banks with their keep-outs plus the routed standard-cell
# area at a chosen utilization of the free core. The routed cell area is
# estimated from the synthesized area by the growth that release 1.0.1
# measured from synthesis to its routed netlist (9,672 to 11,054 um2, scan
# flops, clock tree, repair and hold buffers). The south edge sets the
# width's floor: six 256x64 banks, the fill pins' channel and two bank
# channels of at least COMPACT_MIN_CHANNEL um of rows. The core takes the
# specification's aspect where that floor allows it.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 130 "Compact outline: flow setting $name is missing"
  }
  return [string trim $::env($name)]
}

# Synthesized cells, and the banks by master
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    dict lappend banks [$master getName] [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {[llength [dict get $banks fakeram_256x64]] != 6 || [llength [dict get $banks fakeram7_256x256]] != 2} {
  utl::error FLW 131 "Compact outline: expected six 256x64 and two 256x256 banks"
}
lassign [lindex [dict get $banks fakeram_256x64] 0] input_width input_height
lassign [lindex [dict get $banks fakeram7_256x256] 0] output_width output_height

set halo [setting MACRO_ROWS_HALO_X]
set growth [setting COMPACT_CELL_GROWTH]
set density [expr {[setting COMPACT_CELL_UTILIZATION] / 100.0}]
set aspect [setting CORE_ASPECT_RATIO]
set min_channel [setting COMPACT_MIN_CHANNEL]

# Keep-outs: each bank is flush with the south or north edge, so its halo
# adds one side above or below it and two beside it. The two halos between
# neighbouring input pairs are the gap that the bank placement leaves.
# The west and east input banks and the east output bank are flush with
# the core's side, where their outer halo falls outside it.
set keepout 0.0
foreach master {fakeram_256x64 fakeram7_256x256} {
  foreach dims [dict get $banks $master] {
    lassign $dims w h
    set keepout [expr {$keepout + ($w + 2 * $halo) * ($h + $halo)}]
  }
}
set keepout [expr {$keepout - 2 * $halo * ($input_height + $halo) - $halo * ($output_height + $halo)}]

# Fill pins: one every two M5 tracks along the south edge, clear of the
# halos on either side of their channel
set fill_pins 0
foreach bterm [$block getBTerms] {
  if {[string match fill_* [$bterm getName]]} {
    incr fill_pins
  }
}
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set width_step 0.432
set height_step 2.16
set fill_channel [expr {ceil(($fill_pins * 2 * $m5_pitch + 2 * $halo) / $width_step) * $width_step}]

# Area and aspect, then the south edge's floor
set routed_cells [expr {$cell_area * $growth}]
set core_area [expr {$keepout + $routed_cells / $density}]
set width [expr {sqrt($core_area / $aspect)}]
set floor [expr {6 * $input_width + $fill_channel + 2 * (2 * $halo) + 2 * ($min_channel + 2 * $halo)}]
set width [expr {ceil(max($width, $floor) / $width_step) * $width_step}]
set height [expr {ceil($core_area / $width / $height_step) * $height_step}]

set margin 2.16
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set ::env(CORE_AREA) [join [lmap value $core {format %.3f $value}]]
set ::env(DIE_AREA) [join [lmap value $die {format %.3f $value}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set free [expr {$width * $height - $keepout}]
puts [format "Compact outline: cells %.1f um2 x %.3f = %.1f um2 routed, at %.0f%% of the free core; banks %.1f um2, with keep-outs %.1f um2" \
  $cell_area $growth $routed_cells [expr {100 * $density}] $macro_area $keepout]
puts [format "Compact outline: south edge needs %.3f um (fill channel %.3f um for %d pins); core %.3f x %.3f um = %.1f um2, aspect %.3f; die %.1f um2" \
  $floor $fill_channel $fill_pins $width $height [expr {$width * $height}] [expr {$height / $width}] \
  [expr {($width + 2 * $margin) * ($height + 2 * $margin)}]]
puts "Compact outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"

foreach {name value} [list synth_cell_area $cell_area synth_macro_area $macro_area \
                        synth_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
                        compact_keepout_area $keepout compact_routed_cell_estimate $routed_cells \
                        compact_fill_channel $fill_channel] {
  odb::dbDoubleProperty_create $block $name $value
}
