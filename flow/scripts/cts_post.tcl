# Bank clocks, constraints on the built tree, and timing repair

source [file join [file dirname [info script]] stage_report.tcl]

# Clock wires as they extract
#
# The placement estimate gives clock wires M5's capacitance (cts_pre.tcl),
# but the tree's wires on M4 to M6 extract at 0.55 to 0.65 of it. The
# register tree is mostly wire and the bank branches mostly stacked buffers,
# so with the full capacitance extraction speeds the register tree against
# the branches and takes about 25 ps from the banks' lead. The branches are
# built and padded, and the tree's timing repaired, against
# CLOCK_WIRE_C_SCALE of the capacitance instead.
set_wire_rc -clock -resistance 1.93005E-02 \
  -capacitance [expr {$::env(CLOCK_WIRE_C_SCALE) * 1.71593E-01}]

# Constraints again, now with propagated clocks and port budgets from the
# registers' mean arrival
set ::clock_tree_built 1
source $::env(DESIGN_SDC)

# Bank clocks
#
# Each bank gets a branch of its own: a chain of tree buffers, about one
# every 40 um, from a net of the register tree straight to the bank's clock
# pin. The net is the one from which the chain would reach the bank first,
# judged from its arrival and its distance at about 20 ps a stage, among
# the nets above every clock gate, since the bank must see every edge. The
# chain skips the tree's own branches and the delay buffers that balanced
# them, so the bank is clocked early. Buffers are then added at the bank
# end while the bank is still more than 20 ps (about one buffer) beyond
# BANK_CLOCK_ADVANCE ahead of every register that launches into it, at the
# fast corner and with midway arrivals. Too early a bank clock would break
# the hold of the bank outputs at the slow corner, where the tree is slower
# but the typical-only bank view is not.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target [expr {$::env(BANK_CLOCK_ADVANCE) * 1e-12}]
set segment [expr {40 * $dbu}]
set stage_delay 20e-12

proc bank_clock_buffer {name input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Nets of the register tree above every clock gate: {net {arrival x y}}
# with the arrival at the output of their driver, read from the timer's
# paths (which a slack query brings up to date)
estimate_parasitics -placement
worst_slack -max
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend pending $output
    dict set tree $output [list [clock_arrival_mid [get_pins [$inst getName]/Y] fast] {*}[$inst getLocation]]
  }
}

set banks [banks]
set stages {}
for {set index 0} {$index < [llength $banks]} {incr index} {
  set bank [lindex $banks $index]
  lassign [[$bank findITerm clk] getAvgXY] found x y

  set best ""
  dict for {net place} $tree {
    lassign $place arrival tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set count [expr {max(1, int(ceil(double($distance) / $segment)))}]
    set reached [expr {$arrival + $count * $stage_delay}]
    if {$best eq "" || $reached < [lindex $best 0]} {
      set best [list $reached $net $tap_x $tap_y $count]
    }
  }
  lassign $best reached input tap_x tap_y count

  for {set k 1} {$k <= $count} {incr k} {
    set output [odb::dbNet_create $block bank_clock_${index}_$k]
    $output setSigType CLOCK
    bank_clock_buffer bank_clock_buffer_${index}_$k $input $output \
      [expr {$tap_x + ($x - $tap_x) * $k / double($count)}] [expr {$tap_y + ($y - $tap_y) * $k / double($count)}]
    set input $output
  }
  [$bank findITerm clk] connect $input
  lappend stages $count
  puts "Bank clocks: [$bank getName] from [[lindex $best 1] getName] over $count buffers"
}

set early $banks
while {[llength $early]} {
  estimate_parasitics -placement
  set padded {}
  for {set index 0} {$index < [llength $banks]} {incr index} {
    set bank [lindex $banks $index]
    lassign [bank_advance $bank fast] advance register
    if {$advance < $target} {
      utl::error FLW 171 [format "Bank clocks: %s only %.1f ps ahead of %s" [$bank getName] \
        [expr {$advance * 1e12}] [get_full_name $register]]
    }
    if {$advance < $target + $stage_delay} continue

    # One more buffer beside the bank
    set count [expr {[lindex $stages $index] + 1}]
    set clock_pin [$bank findITerm clk]
    set input [$clock_pin getNet]
    set output [odb::dbNet_create $block bank_clock_${index}_$count]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    lassign [$clock_pin getAvgXY] found x y
    bank_clock_buffer bank_clock_buffer_${index}_$count $input $output $x $y
    lset stages $index $count
    lappend padded $bank
  }
  set early $padded
}
foreach bank $banks count $stages {
  lassign [bank_advance $bank fast] advance register
  puts [format "Bank clocks: %s on %d buffers, %.1f ps ahead of %s at the fast corner" [$bank getName] \
    $count [expr {$advance * 1e12}] [get_full_name $register]]
}

# Scan chains by clock leaf, before hold is repaired
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Timing repair on the final tree
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_stage_report 4_cts
