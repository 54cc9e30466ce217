# Share of SLVT standard cells in a database, against the specification's 35%

set limit 35.0

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "slvt-share: no database (DATABASE=[expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}])"
}
read_db $::env(DATABASE)

# Taps, fill and decaps carry no logic and are left out
set counts {R 0 L 0 SL 0}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "slvt-share: [$inst getName] is a [$master getName], of no known flavour"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  error "slvt-share: no standard cells in $::env(DATABASE)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt-share: %d SLVT, %d LVT, %d RVT of %d standard cells (%d taps, fill and decaps left out)" \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $left_out]
if {$share > $limit} {
  puts [format "slvt-share: FAIL %.2f%% SLVT, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "slvt-share: PASS %.2f%% SLVT, limit %.0f%%" $share $limit]
