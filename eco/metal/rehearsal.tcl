# Rehearsal of a metal-only fix on release 1.2 of the compact variant
#
# Two edits that keep the function, with spares from two clusters far
# apart: a spare buffer ahead of the D pin with the least hold slack at FF,
# and a spare NAND2 that takes part of an existing NAND2's fanout.

set block [ord::get_db_block]

# A spare leaves its tie net input by input. The tie net and the spare stay
# dont_touch once the edit is made, so that a later repair leaves them be.
proc take_spare {name} {
  set block [ord::get_db_block]
  set spare [$block findInst $name]
  if {$spare eq "NULL"} {
    error "no spare $name"
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    if {![string match spare_c*_low [$net getName]] && ![string match spare_c*_high [$net getName]]} {
      error "$name is in use: [$iterm getName] is on [$net getName]"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
  return $spare
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# Hold: the least hold slack at FF in release 1.2 ends at this fill entry
# register (+10.7 ps in the ECO's extraction). Its D pin now takes
# fill_port/beat[112] through the spare buffer of cluster 24, 9.7 um away.
set buffer [take_spare spare_c024_buf0]
set pin [$block findITerm {fill_port/g_entry\[2\].entry_register\[112\]$_DFF_P_/D}]
set delayed [odb::dbNet_create $block eco_hold_delayed]
[$buffer findITerm A] connect [$pin getNet]
[$buffer findITerm Y] connect $delayed
move_pin $pin $delayed
$buffer setDoNotTouch 1

# Clone: a PE's NAND2 at (145.9, 94.4) um, 124 um from the buffer, keeps
# four of its six loads. The spare NAND2 of cluster 52, 6.5 um away, takes
# the two nearest it.
set gate [$block findInst {array/column\[0\].row\[2\].pe/_1225_}]
set clone [take_spare spare_c052_nand2]
foreach input {A B} {
  [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
}
set cloned [odb::dbNet_create $block eco_clone_out]
[$clone findITerm Y] connect $cloned
foreach name {
  {array/column\[0\].row\[2\].pe/_1461_/B}
  {array/column\[0\].row\[2\].pe/_1378_/B}
} {
  move_pin [$block findITerm $name] $cloned
}
$clone setDoNotTouch 1
