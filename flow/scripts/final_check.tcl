# Final report with the parasitics read for each corner

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 6_final
