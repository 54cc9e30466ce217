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

# Functional constraints on the built tree, without the NPU's driving cell:
# the timing model would add its delay to every arc from an input
set constraints [open $::env(DESIGN_SDC)]
set text [read $constraints]
close $constraints
set filtered [open $views/views_$view_corner.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" $line]} {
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

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lodgepole.lef
}
