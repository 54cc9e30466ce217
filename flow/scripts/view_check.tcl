# Read-back of the hand-off views at one corner

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "View check: one corner a session, not '$view_corner'"
}
set side $::env(VIEW_CHECK_SIDE)
if {$side ni {model flat pins}} {
  error "View check: VIEW_CHECK_SIDE is model, flat or pins, not '$side'"
}
set views $::env(VIEWS_DIR)
set out $::env(VIEW_CHECK_DIR)
set load $::env(VIEW_CHECK_LOAD)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl

# Pins and outline of the abstract against the routed database
if {$side eq "pins"} {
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
  exit
}

# Libraries and design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {$side eq "model"} {
  set model $views/lodgepole_$view_corner.lib
  if {[info exists ::env(VIEW_CHECK_LIBERTY)] && $::env(VIEW_CHECK_LIBERTY) ne ""} {
    set model $::env(VIEW_CHECK_LIBERTY)
  }
  set figure_file model_[file rootname [file tail $model]]_${view_corner}_$load.tsv
  file delete $out/$figure_file
  read_lef $views/lodgepole.lef
  read_liberty -corner $view_corner $model

  # Wrapper with the abstract's signal pins, wired straight through
  set master [[ord::get_db] findMaster lodgepole]
  if {$master eq "NULL"} {
    error "View check: no macro lodgepole in $views/lodgepole.lef"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$mterm getName]
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $buses $name]} {
        set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
      }
    }
    dict set buses $name [list [string tolower [$mterm getIoType]] $width]
  }
  set wrapper $out/lodgepole_wrapper_$view_corner.v
  set verilog [open $wrapper w]
  puts $verilog "module lodgepole_wrapper ([join [lsort [dict keys $buses]] {, }]);"
  dict for {name port} [lsort -stride 2 $buses] {
    lassign $port direction width
    if {$width} {
      puts $verilog "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
      puts $verilog "  $direction $name;"
    }
  }
  set connections [lmap name [lsort [dict keys $buses]] {format "    .%s(%s)" $name $name}]
  puts $verilog "  lodgepole block (\n[join $connections ",\n"]\n  );"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $wrapper
  link_design lodgepole_wrapper
} else {
  set figure_file flat_${view_corner}_$load.tsv
  file delete $out/$figure_file
  read_verilog $views/lodgepole.v
  link_design lodgepole
  log_cmd read_spef -corner $view_corner $views/lodgepole.spef
}

# Port constraints, the same text on both sides. write_timing_model sets the
# SDC's derates aside and leaves uncertainty out of its check margins, so the
# model's arcs carry the block's clock tree and nothing else: both sides are
# timed without derates or uncertainty. The inputs switch instantly, as they
# did when the model was written without a driving cell. The output load is
# set before the first timing update, because OpenSTA keeps the reduced SPEF
# parasitics of a port net when its load changes later.
set constraints $out/ports_${view_corner}_$load.sdc
set sdc [open $constraints w]
puts $sdc "set_load $load \[all_outputs\]"
puts $sdc {create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_input_delay 0 -clock clk [get_ports {fill_valid fill_pair* fill_half* fill_addr* fill_data* drain_ready start}]
set_input_delay 0 -clock ring_clk [get_ports {ring_in_data* ring_in_frame}]
set_output_delay 0 -clock clk [get_ports {fill_ready drain_valid drain_last drain_data* done}]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_data* ring_out_frame}]}
close $sdc
read_sdc $constraints

# Figures at every timed port, in ps. An input's setup and hold are the
# times before and after the clock edge at the clock port; an output's late
# and early figures are its arrival after that edge. A port without a path
# or arc is written as missing.
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return missing
  }
  return [format %.3f $value]
}

set figures [open $out/$figure_file w]
foreach port [get_ports -quiet {fill_valid fill_pair* fill_half* fill_addr* fill_data* drain_ready start ring_in_data* ring_in_frame}] {
  set name [get_full_name $port]
  set period [expr {[string match ring_* $name] ? 4000 : 889}]
  set setup [figure [get_property $port slack_max]]
  set hold [figure [get_property $port slack_min]]
  if {$setup ne "missing"} {
    set setup [figure [expr {$period - $setup}]]
  }
  if {$hold ne "missing"} {
    set hold [figure [expr {-$hold}]]
  }
  puts $figures "$name\tsetup\t$setup"
  puts $figures "$name\thold\t$hold"
}
foreach port [get_ports -quiet {fill_ready drain_valid drain_last drain_data* done ring_out_data* ring_out_frame}] {
  set name [get_full_name $port]
  set period [expr {[string match ring_* $name] ? 4000 : 889}]
  set late [figure [get_property $port slack_max]]
  set early [figure [get_property $port slack_min]]
  if {$late ne "missing"} {
    set late [figure [expr {$period - $late}]]
  }
  puts $figures "$name\tlate\t$late"
  puts $figures "$name\tearly\t$early"

  # Delay of the port wire on the late path, from the driving pin to the port
  if {$side eq "flat"} {
    set points [get_property [find_timing_paths -to $port -path_delay max] points]
    set wire missing
    if {[llength $points] >= 2} {
      set wire [figure [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]]
    }
    puts $figures "$name\twire\t$wire"
  }
}
close $figures
puts "View check $side at $view_corner: [file join $out $figure_file]"
