# Core outline from the synthesized area

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synthesized area, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The specification's starting utilization counts cells and macros over the
# core, and the core is portrait with height = aspect x width.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$aspect * $width}]

# Width in steps of 0.432 um (8 sites, 12 M1 and 9 M4 pitches). Height in
# steps of 2.16 um (8 rows, 45 M4 pitches), so that banks flush with either
# edge have their M4 pins on tracks. The margin is one such step.
set width_step 0.432
set height_step 2.16
set margin 2.16
set width [expr {ceil($width / $width_step) * $width_step}]
set height [expr {round($height / $height_step) * $height_step}]

set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set ::env(CORE_AREA) [join [lmap value $core {format %.3f $value}]]
set ::env(DIE_AREA) [join [lmap value $die {format %.3f $value}]]

# ORFS takes exactly one way to size the floorplan
unset ::env(CORE_UTILIZATION)

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "Outline: cells %.1f um2 + macros %.1f um2 at %.0f%% -> core %.3f x %.3f um (%.2f%%, aspect %.3f)" \
  $cell_area $macro_area [expr {100 * $utilization}] $width $height $achieved [expr {$height / $width}]]
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"

# Kept in the database for the floorplan check
foreach {name value} [list synth_cell_area $cell_area synth_macro_area $macro_area \
                        synth_utilization $achieved] {
  odb::dbDoubleProperty_create $block $name $value
}
