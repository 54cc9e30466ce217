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

  set die [[ord::get_db_block] getDieArea]
  set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  save_image -area [list 0 0 [expr {[$die xMax] * $um}] [expr {[$die yMax] * $um}]] \
    -resolution 0.25 $::env(PICTURE_FILE)
} message]} {
  puts stderr "Picture: $message"
  exit 1
}
exit
