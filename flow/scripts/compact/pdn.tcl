# Power grid of the compact variant: the base grid (flow/scripts/pdn.tcl),
# with every via stack that reaches M7 held to an unreserved track
#
# In the compact outline the M9 straps meet the input channels' rows at
# other places than in the base outline. pdngen then puts a stack where a
# strap only partly covers a channel's rows, or adds a strap of its own in
# a channel without one, and such stacks landed on or beside reserved
# tracks (VSS at x = 125.236 um in the first compact floorplan, 249 M7
# shapes). While pdngen runs, M7 has tracks only on the unreserved
# tracks 3k + 1 at three times the pitch, and every connection through M7
# snaps to them (-ongrid M7); pdn_post.tcl puts the routing tracks back.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Every third M7 track (from x = 0.016 um at 0.064 um pitch) belongs to the
# NPU. The M9 straps are centred on tracks 3k + 1, the first one 2 um inside
# the core, and spaced by multiples of three tracks (0.192 um). Their via
# stacks take a single column, so every M7 landing lies on an unreserved track.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set m7_pitch 0.064
set m7_offset 0.016
set m9_width 1.6
set m9_pitch [expr {56 * 3 * $m7_pitch}]
set first_track [expr {int(ceil(($core_x + 2.0 - $m7_offset) / (3 * $m7_pitch))) * 3 + 1}]
set m9_offset [expr {$m7_offset + $first_track * $m7_pitch - $core_x}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# M7 tracks for pdngen: the unreserved tracks 3k + 1 only
set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]
set ::compact_m7_tracks {}
for {set i 0} {$i < [$m7_grid getNumGridPatternsX]} {incr i} {
  lappend ::compact_m7_tracks x [$m7_grid getGridPatternX $i]
}
for {set i 0} {$i < [$m7_grid getNumGridPatternsY]} {incr i} {
  lappend ::compact_m7_tracks y [$m7_grid getGridPatternY $i]
}
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create [ord::get_db_block] [[ord::get_db_tech] findLayer M7]]
set die [[ord::get_db_block] getDieArea]
set first [expr {round(($m7_offset + $m7_pitch) * $dbu)}]
set step [expr {round(3 * $m7_pitch * $dbu)}]
$m7_grid addGridPatternX $first [expr {([$die xMax] - $first) / $step + 1}] $step
foreach {axis pattern} $::compact_m7_tracks {
  if {$axis eq "y"} {
    $m7_grid addGridPatternY {*}$pattern
  }
}

# Block grid; its supply pins are the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -ongrid {M7}

# Banks
#
# Their M4 supply stripes feed M5 and M6 straps over each bank, which join the
# M9 straps above through single-column stacks on unreserved M7 tracks. The
# drop analysis puts a bank's whole current on one node; a direct stack from
# one M4 stripe, one cut a level, dropped 6% there.
#
# M8 straps lie over the banks only, each right above an M6 strap of its own
# net, so that the stacks from M6 pass through them. Over rows, an M8 strap
# would cut the rails of the other net beneath it off from every stack.
# Cuts from M6 up stand 0.114 um apart, for the V6 and V8 spacing rules.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x256} -orient {R0 MY MX R180} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 0.656 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid banks -layer M8 -width 0.544 -spacing 0.656 -pitch 4.8 -offset 1.2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M9} -max_columns 1 -ongrid {M7} -cut_pitch {0.114 0.114}
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch {0.114 0.114}
