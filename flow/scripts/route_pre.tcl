# Global route: reserved tracks, and the margins of the repair after it

source [file join [file dirname [info script]] reserved_tracks.tcl]

# From these estimates to extraction, the first routed run saw slews grow
# by up to 6% and hold paths near closure lose up to 14 ps at FF (all but
# 1% of them), so the repair after global routing keeps 15% of the slew
# limit and 15 ps of hold in hand. They are set here rather than in the
# configuration, so that the placement and the clock tree stage keep their
# own settings.
set ::env(SLEW_MARGIN) 15
set ::env(HOLD_SLACK_MARGIN) 15
