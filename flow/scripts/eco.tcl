# ECO on the routed block: hold, slew and setup misses left after routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_rc.tcl]

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

# Extracted parasitics, read for each corner: read once, the fast corner
# would be left on estimates
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS_DIR)/$name.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(ECO_RESULTS_DIR)/$name.spef
  }
}

proc eco_summary {label} {
  set line $label
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    append line [format " | %s setup %.1f ps, hold %.1f ps" $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  append line " | $slew slew and $cap capacitance violations"
  puts "ECO: $line"
}

eco_extract 7_eco_before
eco_summary "routed"

# Cells and connections before the edits, to find what moved or changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Edits on the extracted timing: slew and capacitance first, then setup,
# then hold to ECO_HOLD_MARGIN (ps)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved are routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {!$touched && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins])} {
    set touched 1
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $moved] placed again, $rerouted nets routed again"
global_route -end_incremental

# Detailed routing of the edited nets, with the flow's settings
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 7_eco_after
eco_summary "after the ECO"

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
