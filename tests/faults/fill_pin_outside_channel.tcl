# Deliberate test bug: fill_valid is moved along the south edge to x = 10 um,
# under the first input bank and outside the channel that holds the fill pins.

set database [expr {[info exists ::env(FAULT_PATH)] ? $::env(FAULT_PATH) : "build/flow/results/asap7/lodgepole/base/3_place.odb"}]
if {![file exists $database]} {
  error "no placed database $database"
}
read_db $database
set block [ord::get_db_block]

set port [$block findBTerm fill_valid]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  error "fill_valid has no single pin in $database"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$box getDX]) / $dbu}]
set height [expr {double([$box getDY]) / $dbu}]
set before [expr {double([$box xMin]) / $dbu}]
if {[$box yMin] != [[$block getDieArea] yMin]} {
  error "fill_valid is not on the south edge"
}

place_pin -pin_name fill_valid -layer $layer -location [list 10.0 [expr {$height / 2}]] \
  -pin_size [list $width $height] -force_to_die_boundary

set moved [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
if {[$moved xMax] > 11 * $dbu || [$moved yMin] != [[$block getDieArea] yMin]} {
  error "fill_valid did not move: [$moved xMin] [$moved yMin]"
}
puts "fill_valid moved from x = $before to [expr {double([$moved xMin]) / $dbu}] um on $layer"

# Written beside the database and renamed, so that a linked file is replaced rather than written through
write_db $database.damaged
file rename -force $database.damaged $database
