# Metal-only ECO, session 1: apply the patch to the released database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] wire_shapes.tcl]
read_db $::env(RESULTS_DIR)/start.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(METAL_ECO_TOP_LAYER)] getRoutingLevel]

# Snapshot of the cells and their connections
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_name {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

set pins_before {}
foreach term [concat [$block getITerms] [$block getBTerms]] {
  dict set pins_before [$term getName] [net_name $term]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

puts "Metal ECO: patch $::env(METAL_ECO_PATCH)"
source $::env(METAL_ECO_PATCH)

# Cells must stay exactly as they were
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "Metal ECO: cell $name was added"
    incr cell_changes
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $cells $name]} {
    puts "Metal ECO: cell $name was [dict get $cells $name], is now $now"
    incr cell_changes
  }
  dict unset cells $name
}
foreach name [dict keys $cells] {
  puts "Metal ECO: cell $name was removed"
  incr cell_changes
}
if {$cell_changes > 0} {
  utl::error FLW 210 "Metal ECO: the patch changed $cell_changes cells, and may only change connections"
}

# Changed nets: both ends of every moved pin, and every new net
set changed {}
foreach term [concat [$block getITerms] [$block getBTerms]] {
  set before [dict get $pins_before [$term getName]]
  set now [net_name $term]
  if {$now ne $before} {
    foreach name [list $before $now] {
      if {$name ne ""} {
        dict set changed $name 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    dict set changed [$net getName] 1
  }
}

# Removed nets lose their wires with them, so they are listed too. A changed
# supply net or a changed net with wires above the top layer would alter a
# mask that the ECO must leave alone.
set list_file [open $::env(RESULTS_DIR)/7_1_changed_nets.txt w]
set removed 0
foreach name [lsort [dict keys $changed]] {
  puts $list_file $name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Metal ECO: net $name was removed"
    incr removed
    continue
  }
  if {[$net isSpecial]} {
    utl::error FLW 211 "Metal ECO: the patch changed the supply net $name"
  }
  set wire [$net getWire]
  set top 0
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      set top [expr {max($top, [shape_level $shape])}]
    }
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts [format "Metal ECO: changed net %s, %d pins, old wiring up to level %d" $name $terms $top]
  if {$top > $top_level} {
    utl::error FLW 212 "Metal ECO: net $name has wires above $::env(METAL_ECO_TOP_LAYER)"
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $list_file
puts "Metal ECO: [dict size $changed] changed nets, $removed of them removed"
if {[dict size $changed] == 0} {
  utl::error FLW 213 "Metal ECO: the patch changed no connection"
}

write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_def $::env(RESULTS_DIR)/7_1_patch.def
