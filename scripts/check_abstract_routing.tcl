# NPU streams routed across the abstract on M7

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT)
read_verilog tests/cases/abstract_streams/streams.v
link_design streams

# Die of the block's width with 5 um above and below
set master [[ord::get_db] findMaster lodgepole]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
set die_width [$master getWidth]
set die_height [expr {[$master getHeight] + 2 * $margin}]
set die [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set inst [$block findInst block]
$inst setLocation 0 $margin
$inst setPlacementStatus FIRM

# Four streams start on reserved tracks and four on the block's own tracks,
# spread over the block's width
set first 16
set pitch 64
set last [expr {($die_width - $first) / $pitch}]
set tracks {}
foreach fraction {0.1 0.35 0.6 0.85} {
  lappend tracks [expr {3 * round($last * $fraction / 3)}]
}
foreach fraction {0.2 0.45 0.7 0.95} offset {1 1 2 2} {
  lappend tracks [expr {3 * round($last * $fraction / 3) + $offset}]
}
foreach bit {0 1 2 3 4 5 6 7} track $tracks {
  set x [expr {$first + $pitch * $track}]
  place_pin -pin_name "south\[$bit\]" -layer M7 -location [list [expr {double($x) / $dbu}] 0.032] \
    -pin_size {0.032 0.064}
  place_pin -pin_name "north\[$bit\]" -layer M7 \
    -location [list [expr {double($x) / $dbu}] [expr {double($die_height) / $dbu - 0.032}]] -pin_size {0.032 0.064}
}

# Guides instead of global routing
# The global router widens a macro's obstructions by the layer's largest
# spacing (0.072 um on M7), which closes the reserved tracks to it, so each
# stream gets a guide: an M7 column 1.92 um wide over the block, with M6
# and M8 in the margins for a jog.
set guides [open $out/streams.guide w]
foreach bit {0 1 2 3 4 5 6 7} track $tracks {
  set x [expr {$first + $pitch * $track}]
  set low [expr {$x - 960}]
  set high [expr {$x + 960}]
  puts $guides "south\[$bit\]\n("
  puts $guides "$low 0 $high $die_height M7"
  foreach layer {M6 M8} {
    puts $guides "$low 0 $high $margin $layer"
    puts $guides "$low [expr {$die_height - $margin}] $high $die_height $layer"
  }
  puts $guides ")"
}
close $guides

set_routing_layers -signal M6-M8
read_guides $out/streams.guide
detailed_route -output_drc $out/streams_drc.rpt -droute_end_iter 8 -verbose 0
write_def $out/streams.def

# Every M7 wire over the block on a reserved track
set violations [llength [regexp -all -inline {violation type} [read [open $out/streams_drc.rpt]]]]
set def [read [open $out/streams.def]]
set nets [string range $def [string first "\nNETS" $def] [string first "END NETS" $def]]
set crossing 0
set off_track 0
foreach net [split $nets ";"] {
  if {![regexp {\-\s+(\S+)} $net -> name]} {
    continue
  }
  set crosses 0
  foreach {segment x y x_end y_end} [regexp -all -inline {(?:ROUTED|NEW) M7 \( (\d+) (\d+)[^)]*\)(?: \( (\S+) (\S+)[^)]*\))?} $net] {
    if {$x_end in {"" "*"}} {
      set x_end $x
    }
    if {$y_end in {"" "*"}} {
      set y_end $y
    }
    set y_low [expr {min($y, $y_end)}]
    set y_high [expr {max($y, $y_end)}]
    if {$y_low >= $margin + [$master getHeight] || $y_high <= $margin} {
      continue
    }
    set track [expr {($x - $first) / $pitch}]
    if {$x_end != $x || ($x - $first) % $pitch != 0 || $track % 3 != 0} {
      puts "abstract-routing: $name on M7 at x = [expr {double($x) / $dbu}] um over the block, track $track"
      incr off_track
    } elseif {$y_low <= $margin && $y_high >= $margin + [$master getHeight]} {
      set crosses 1
    }
  }
  incr crossing $crosses
}

set summary "$crossing of 8 streams cross the block on a reserved track, $off_track M7 wires over it off them, $violations routing violations"
if {$crossing != 8 || $off_track != 0 || $violations != 0} {
  puts "abstract-routing: FAIL $summary"
  exit 1
}
puts "abstract-routing: PASS $summary"
