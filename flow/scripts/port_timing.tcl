# Port timing of the routed block, or of its model, at one corner and one output load

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "Port timing: one corner a session, not '$view_corner'"
}
set side $::env(PORT_TIMING_SIDE)
if {$side ni {model flat}} {
  error "Port timing: PORT_TIMING_SIDE is model or flat, not '$side'"
}
set load $::env(PORT_TIMING_LOAD)
set clock_slews $::env(PORT_TIMING_CLOCK_SLEWS)
set data_slews $::env(PORT_TIMING_DATA_SLEWS)
set figure_file $::env(PORT_TIMING_FILE)
file mkdir [file dirname $figure_file]
file delete $figure_file

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {$side eq "model"} {
  set views $::env(VIEWS_DIR)
  read_lef $views/lodgepole.lef
  foreach model $::env(PORT_TIMING_LIBERTY) {
    if {[regexp {^(max|min):(.+)$} $model -> analysis file]} {
      read_liberty -corner $view_corner -$analysis $file
    } else {
      read_liberty -corner $view_corner $model
    }
  }

  # Wrapper with the abstract's signal pins, wired straight through
  set master [[ord::get_db] findMaster lodgepole]
  if {$master eq "NULL"} {
    error "Port timing: no macro lodgepole in $views/lodgepole.lef"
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
  set wrapper [file rootname $figure_file]_wrapper.v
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
  read_verilog $::env(VIEWS_SOURCE)/6_final.v
  link_design lodgepole
  log_cmd read_spef -corner $view_corner $::env(VIEWS_SOURCE)/6_final.spef
}

# Port constraints, the same text on both sides. The model's arcs carry the
# block's clock tree and nothing else, so both sides are timed without
# derates or uncertainty. The output load is set before the first timing
# update, because OpenSTA keeps the reduced SPEF parasitics of a port net
# when its load changes later.
set core_inputs [get_ports {fill_valid fill_pair* fill_half* fill_addr* fill_data* drain_ready start}]
set ring_inputs [get_ports {ring_in_data* ring_in_frame}]
set core_outputs [get_ports {fill_ready drain_valid drain_last drain_data* done}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame}]
set clocks [get_ports {clk ring_clk}]
set data_inputs [concat $core_inputs $ring_inputs]

set_load $load [all_outputs]
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock clk $core_outputs
set_output_delay 0 -clock ring_clk $ring_outputs

# Figures in ps. An input's setup and hold are the times before and after
# the clock edge at the clock port, for a rise and a fall of the data; an
# output's late and early figures are its arrival after that edge, and its
# slews the transition at the port. With PORT_TIMING_TREE=1 the flat side
# also gives each clock's earliest and latest edge at a register. A port
# without a path is written as missing.
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return missing
  }
  return [format %.3f $value]
}

set figures [open $figure_file w]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clocks
  set first 1
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      set period [expr {[string match ring_* $name] ? 4000 : 889}]
      foreach transition {rise fall} {
        set setup [figure [get_property $port slack_max_$transition]]
        set hold [figure [get_property $port slack_min_$transition]]
        if {$setup ne "missing"} {
          set setup [figure [expr {$period - $setup}]]
        }
        if {$hold ne "missing"} {
          set hold [figure [expr {-$hold}]]
        }
        puts $figures "$name\tsetup\t$transition\t$clock_slew\t$data_slew\t$setup"
        puts $figures "$name\thold\t$transition\t$clock_slew\t$data_slew\t$hold"
      }
    }

    # Outputs follow the clock alone
    if {!$first} {
      continue
    }
    set first 0
    if {$side eq "flat" && $::env(PORT_TIMING_TREE)} {
      foreach {clock fall_edge} {clk 444.5 ring_clk 2000} {
        set sinks [all_registers -clock $clock -clock_pins]
        foreach transition {rise fall} {
          set edge [expr {$transition eq "rise" ? 0 : $fall_edge}]
          set early [lmap pin $sinks {expr {[get_property $pin arrival_min_$transition] - $edge}}]
          set late [lmap pin $sinks {expr {[get_property $pin arrival_max_$transition] - $edge}}]
          puts $figures "$clock\ttree_early\t$transition\t$clock_slew\t-\t[figure [tcl::mathfunc::min {*}$early]]"
          puts $figures "$clock\ttree_late\t$transition\t$clock_slew\t-\t[figure [tcl::mathfunc::max {*}$late]]"
        }
      }
    }
    foreach port [concat $core_outputs $ring_outputs] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      foreach transition {rise fall} {
        foreach {figure property} {late arrival_max early arrival_min late_slew slew_max early_slew slew_min} {
          set value [figure [get_property $pin ${property}_$transition]]
          puts $figures "$name\t$figure\t$transition\t$clock_slew\t-\t$value"
        }
      }
    }
  }
}
close $figures
puts "Port timing $side at $view_corner, $load fF: $figure_file"
