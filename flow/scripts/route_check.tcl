# Global route: stage report, and a stop before detailed routing when
# timing is far off

source [file join [file dirname [info script]] stage_report.tcl]

write_stage_report 5_1_grt

# Detailed routing takes most of the run and gains 20 to 45 ps of setup at
# most, so a miss beyond ROUTE_SETUP_LIMIT, or any hold miss beyond
# ROUTE_HOLD_LIMIT (both in ps), stops the flow here.
set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                    [sta::worst_slack_scene [sta::find_scene fast] min]) * 1e12}]
if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < -$::env(ROUTE_HOLD_LIMIT)} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 180 [format "Global route: setup %.1f ps, hold %.1f ps, beyond the limits of -%s and -%s" \
    $setup $hold $::env(ROUTE_SETUP_LIMIT) $::env(ROUTE_HOLD_LIMIT)]
}
