source $::env(FLOW_HOME)/scripts/util.tcl
source $::env(PLATFORM_TCL)
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# A fresh extraction with the rules that sign-off reads, one set for both corners as the kit has one.
# It does not read a sign-off run's parasitics, so the stage gives the same result from a clean checkout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
}

proc report_state {label} {
  puts "\n$label (ps)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "Setup failing endpoints: [sta::endpoint_violation_count max]"
  puts "Hold failing endpoints: [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "BEFORE THE ECO"

# SNAPSHOT
# Cells that keep their master and place, and nets that keep their pins, keep their wires.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_state]
set nets_before [net_pins]

# REPAIR
# The ECO mends violations only. The earlier stages' margins cover the gap between estimated and
# extracted wires, which the extraction here has closed, and with none left the routing stands.
set ::env(SLEW_MARGIN) 0
set ::env(CAP_MARGIN) 0
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 0

# Unchanged cells are locked while the new and resized ones are legalized.
proc legalize_changes {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper
legalize_changes $cells_before

# HOLD LEFTOVERS
# repair_timing can stop on a few hold endpoints, inserting buffers that do not reach them (RSZ-0064,
# seen at global route on scan-in pins between two gated branches). Each endpoint still failing
# gets a delay buffer right in front of its pin, where it delays that path alone, for up to three
# rounds. insert_buffer needs the detailed placer set up, so this follows a legalization.
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] [list $pin {*}[$inst getLocation]]
    }
  }
  if {![dict size $pins]} {
    break
  }
  foreach entry [dict values $pins] {
    lassign $entry pin x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name ecohold -net_name ecohold_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  legalize_changes $cells_before
  puts "Hold leftovers, round $round: [dict size $pins] endpoints got a delay buffer"
}

# TOUCHED NETS
set cells_after [cell_state]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set nets_after [net_pins]
set touched 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [file dirname $pin]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: [dict size $moved] cells new, resized or moved, $touched nets to reroute"
global_route -end_incremental

# ROUTE AND FILL
# With nothing changed the routing stands, and only the fillers go back.
if {$touched} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(BASE_RESULTS)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(BASE_RESULTS)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# FRESH EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
report_state "AFTER THE ECO"
