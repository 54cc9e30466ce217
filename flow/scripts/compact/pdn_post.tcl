# Routing tracks on M7 again, as the floorplan made them, once pdngen has
# built the compact variant's grid (compact/pdn.tcl)

set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create [ord::get_db_block] [[ord::get_db_tech] findLayer M7]]
foreach {axis pattern} $::compact_m7_tracks {
  if {$axis eq "x"} {
    $m7_grid addGridPatternX {*}$pattern
  } else {
    $m7_grid addGridPatternY {*}$pattern
  }
}
