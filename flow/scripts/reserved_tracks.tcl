# M7 tracks reserved for the NPU

# Counting the block's M7 tracks from x = 0.016 um at 0.064 um pitch, track i
# belongs to the NPU when i mod 3 = 0. Each gets a routing blockage of one
# wire width over the full height of the die, which the abstract keeps.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set first [expr {round(0.016 * $dbu)}]
set pitch [expr {round(0.064 * $dbu)}]

if {[$layer getDirection] ne "VERTICAL"} {
  utl::error FLW 140 "Reserved tracks: M7 is not vertical"
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [lindex [$grid getGridX] 0] != $first ||
    [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] != $pitch} {
  utl::error FLW 141 "Reserved tracks: M7 tracks do not start at 0.016 um with a 0.064 um pitch"
}

set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set count 0
for {set x $first} {$x + $half_width <= [$die xMax]} {incr x [expr {3 * $pitch}]} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr count
}
puts "Reserved tracks: $count M7 blockages, every third track from x = 0.016 um"
