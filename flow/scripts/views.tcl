# Hand-off views of the signed-off block: Liberty for one corner, and the LEF

# Each corner is written in a session of its own (make passes CORNERS with
# one corner), because with both loaded the fast view takes the slow
# corner's clock to output and hides hold misses at the NPU level.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "Views: one corner a session, not '$view_corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $view_corner $::env(VIEWS_SOURCE)/6_final.spef

# Functional constraints on the built tree, without the NPU's driving cell
# and output load. The timing model would add the driving cell's delay to
# every arc from an input, and each output table already adds the load that
# the NPU puts on the pin to an arrival taken with the SDC's load, which
# would count it twice.
set constraints [open $::env(DESIGN_SDC)]
set text [read $constraints]
close $constraints
set filtered [open $views/views_$view_corner.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_load *" $line]} {
    puts $filtered $line
  }
}
close $filtered
set ::env(LODGEPOLE_MODE) func
set ::clock_tree_built 1
source $views/views_$view_corner.sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $views/lodgepole_$view_corner.lib

if {$view_corner ne "slow"} {
  exit
}

# Abstract with the NPU's M7 tracks open
# The bloated abstract obstructs the whole of M7. Its M7 obstruction is
# replaced by one rectangle of wire width on each of the block's own tracks
# (two of every three), over the full height, so that a wire on a reserved
# track keeps the minimum spacing to both neighbours. Supply shapes off the
# track grid are obstructed as they are.
write_abstract_lef -bloat_occupied_layers $views/lodgepole_bloated.lef
set abstract [open $views/lodgepole_bloated.lef]
set text [read $abstract]
close $abstract

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [[$block findTrackGrid $layer] getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set boxes {}
set index 0
foreach x $tracks {
  if {$index % 3 != 0 && $x - $half_width >= [$die xMin] && $x + $half_width <= [$die xMax]} {
    lappend boxes [list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]]
  }
  incr index
}
set own_track_boxes [llength $boxes]

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set parts {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $layer} {
            lappend parts [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach part $parts {
        lassign $part x_min y_min x_max y_max
        set track [expr {round((($x_min + $x_max) / 2.0 - $first) / $pitch)}]
        set centre [expr {$first + $track * $pitch}]
        if {$track % 3 == 0 || $x_min < $centre - $half_width || $x_max > $centre + $half_width} {
          lappend boxes $part
        }
      }
    }
  }
}

set rects {}
foreach box [lsort -unique $boxes] {
  lassign $box x_min y_min x_max y_max
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double($x_min - [$die xMin]) / $dbu}] [expr {double($y_min - [$die yMin]) / $dbu}] \
    [expr {double($x_max - [$die xMin]) / $dbu}] [expr {double($y_max - [$die yMin]) / $dbu}]]
}

set pattern {\n    LAYER M7 ;\n(?:     RECT [^\n]*;\n)+}
if {[regexp -all $pattern $text] != 1} {
  error "Views: the abstract has no single M7 obstruction to replace"
}
regsub $pattern $text "\n    LAYER M7 ;\n[join $rects \n]\n" text
set abstract [open $views/lodgepole.lef w]
puts -nonewline $abstract $text
close $abstract
file delete $views/lodgepole_bloated.lef
puts "Views: M7 obstructed on $own_track_boxes own tracks and by [expr {[llength $rects] - $own_track_boxes}] supply shapes off the grid"
