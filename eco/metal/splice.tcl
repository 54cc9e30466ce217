# Metal-only ECO, session 3: the changed nets' new wires into the patched database

read_db $::env(RESULTS_DIR)/7_1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file join [file dirname [info script]] wire_shapes.tcl]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(RESULTS_DIR)/7_2_route.odb
set routed_block [[$routed_db getChip] getBlock]

# The routed session was read from the DEF, so layers, vias, rules and pins
# are found again here by name. Junction numbers are mapped as the wire is
# written, because a branch refers to the junction it starts from.
proc copy_wire {source net} {
  global block tech

  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set pending {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    # A path opens once its rule, if any, is known
    if {$pending ne "" && $op != $::odb::dbWireDecoder_RULE} {
      $encoder {*}$pending
      set pending ""
    }
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set pending [list newPath $layer [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set pending [list newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [[$decoder getRule] getNonDefaultRule]
      set layer_rule [[$block findNonDefaultRule [$rule getName]] getLayerRule $layer]
      lappend pending $layer_rule
      $encoder {*}$pending
      set pending ""
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set junctions [$decoder getJunctionId] \
        [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} {
        utl::error FLW 220 "Metal ECO: via [[$decoder getVia] getName] of the routed nets is not in the patched database"
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      $encoder addRect {*}[rect_offsets $source [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      $encoder addITerm [$block findITerm [[$decoder getITerm] getName]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    }
  }
  if {$pending ne ""} {
    $encoder {*}$pending
  }
  $encoder end
}

set list_file [open $::env(RESULTS_DIR)/7_1_changed_nets.txt]
set spliced 0
foreach name [split [string trimright [read $list_file] \n] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 221 "Metal ECO: changed net $name still has its old wires"
  }
  set source [[$routed_block findNet $name] getWire]
  if {$source eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 222 "Metal ECO: changed net $name has pins to join and no route"
    }
    puts "Metal ECO: changed net $name has a single pin and no route"
    continue
  }
  copy_wire $source $net
  incr spliced
}
close $list_file
puts "Metal ECO: wires of $spliced changed nets spliced into the patched database"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
