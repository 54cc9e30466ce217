# Deliberate test bug: LVT and RVT cells of the ECO's routed database are swapped
# to their SLVT twins until SLVT makes up 40% of the standard cells.

set database [expr {[info exists ::env(FAULT_PATH)] ? $::env(FAULT_PATH) : "build/flow/results/asap7/lodgepole/eco/6_final.odb"}]
if {![file exists $database]} {
  error "no routed database $database"
}
read_db $database
set db [ord::get_db]

# Logic cells, as the SLVT share counts them
set total 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  incr total
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      lappend candidates $inst $twin
    }
  } elseif {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set needed [expr {int(ceil(0.40 * $total)) - $slvt}]
if {$total == 0 || $needed <= 0 || $needed > [llength $candidates] / 2} {
  error "can't bring $slvt SLVT of $total cells to 40% with [expr {[llength $candidates] / 2}] twins"
}
foreach {inst twin} [lrange $candidates 0 [expr {2 * $needed - 1}]] {
  if {![$inst swapMaster $twin]} {
    error "[$inst getName] did not take [$twin getName]"
  }
}
puts "$needed cells swapped to SLVT, from $slvt to [expr {$slvt + $needed}] of $total"

# Written beside the database and renamed, so that a linked file is replaced rather than written through
write_db $database.damaged
file rename -force $database.damaged $database
