# Metal-only ECO, session 2: route the changed nets around every other wire

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_1_patch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set list_file [open $::env(RESULTS_DIR)/7_1_changed_nets.txt]
foreach name [split [string trimright [read $list_file] \n] \n] {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed $name 1
  }
}
close $list_file

# The detailed router moves the wires of other nets even when they are
# FIXED or dont_touch, so every net that the patch left alone is made a
# special net with its shapes as special wires. This is done on a session
# read from the DEF, because the same edit on a database read from the
# .odb crashes the router.
source [file join [file dirname [info script]] wire_shapes.tcl]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal ECO: $held nets held as special wires, [dict size $changed] nets to route"

# Note that the router checks the corner spacing rule of M2 and M3 (0.020
# um, against 0.018 um of spacing) only between regular wires, so a changed
# net can end too near a corner of a held wire. Sign-off's routing check
# finds such corners (six in run R17).

# Changed nets only, below the frozen masks
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(METAL_ECO_TOP_LAYER)
set start [clock seconds]
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1
puts "Metal ECO: routed in [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/7_2_route.odb
