# Clock tree: wire estimate and bank clock pins

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 and
# above, where M5 has 19, so the builder would otherwise size it for a wire
# two and a half times too slow.
set_wire_rc -clock -layer M5

# The banks come off the clock net while the tree is built. The builder would
# put them on a macro tree of their own, balanced without regard to the
# registers that launch their inputs. cts_post.tcl hangs each one higher in
# the register tree instead, so that it is clocked ahead of those registers
# and its 50 ps input hold is met without buffers on the 984 input pins.
set block [ord::get_db_block]
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 160 "Bank clocks: [$inst getName] has no connected clk pin"
  }
  $clock_pin disconnect
  incr banks
}
if {$banks != 8} {
  utl::error FLW 161 "Bank clocks: $banks banks taken off the clock net, expected 8"
}
puts "Bank clocks: $banks bank clock pins taken off the clock net"
