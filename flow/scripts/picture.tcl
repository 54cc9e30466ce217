# Layout picture: cells, banks, blockages and pins, without the supply grid

# Run in the GUI (openroad -gui); the script ends the session itself, also on
# an error, which would otherwise leave the GUI waiting.
if {[catch {
  read_db $::env(PICTURE_DATABASE)
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # Units in highlight colours, when asked for
  if {[info exists ::env(PICTURE_UNITS)] && $::env(PICTURE_UNITS)} {
    set colours {array 0 feed 1 drain 2 drain_port 2 transposer 3 operand_banks 4 output_banks 4
                 fill_port 5 sequencer 6 queue 7 ring 7 latency_monitor 7}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      set unit [lindex [split $name /] 0]
      if {[string first drain/transposer/ $name] == 0} {
        set unit transposer
      }
      if {[dict exists $colours $unit] && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst $name [dict get $colours $unit]
      }
    }
  }

  # Spare clusters, when asked for: each cluster's cells in a highlight
  # colour, and a ruler across it, since a cluster is one row high
  if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp {^(spare_c\d+)_} $name -> cluster]} continue
      gui::highlight_inst $name 1
      set box [$inst getBBox]
      dict lappend clusters $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict for {cluster corners} $clusters {
      set xs {}
      set ys {}
      foreach {x0 y0 x1 y1} $corners {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $um}]
      gui::add_ruler [expr {[tcl::mathfunc::min {*}$xs] * $um - 1.5}] $y [expr {[tcl::mathfunc::max {*}$xs] * $um + 1.5}] $y "" "" 0
    }
  }

  # Nets listed in a file (a metal ECO's changed nets), when asked for: the
  # GUI's focus on them, highlighted over the cells
  if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set listing [open $::env(PICTURE_NETS)]
    foreach name [split [string trim [read $listing]] \n] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      gui::focus_net $net
      gui::highlight_net $name 0
    }
    close $listing
    foreach layer {M1 M2 M3 M4} {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }

  # Global-route congestion over the cells, when asked for: the router's
  # usage against capacity per grid cell, from the guides in the database
  if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
    if {![grt::have_routes]} {
      error "no global routes in $::env(PICTURE_DATABASE)"
    }
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
  }

  set die [[ord::get_db_block] getDieArea]
  set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  save_image -area [list 0 0 [expr {[$die xMax] * $um}] [expr {[$die yMax] * $um}]] \
    -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] \
    $::env(PICTURE_FILE)
} message]} {
  puts stderr "Picture: $message"
  exit 1
}
exit
