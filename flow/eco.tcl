# HOLD ECO BY THRESHOLD SWAP
# Mends the hold misses left on the routed database by swapping cells on their data paths to the
# slower RVT flavour of the same cell. The flavours share their footprint and pin shapes (their
# LEF macros differ only in the threshold implant layers of the obstruction), so no cell moves and
# no wire changes: the routed wiring and its extraction stay valid, and the stage needs no router.
#
# Each session loads one corner and one mode, as sign-off times them.
# ECO_STEP=repair reads the routed database and the final stage's extraction at ECO_CORNER in the
# SDC of FLOW_MODE_SDC, swaps, and writes 6_1_fill.odb of the ECO variant with the list of swaps.
# ECO_STEP=check reads that database at one corner and mode, and fails on a setup or hold miss, a
# slew or capacitance violation, or a swapped cell with less setup slack through it than
# ECO_SETUP_FLOOR_PS.
#
# A swap is kept only if the endpoint's hold slack grows, the setup slack through the swapped cell
# (and into it, for a flip-flop) stays at or above ECO_SETUP_FLOOR_PS at the repair corner, and no slew or capacitance violation
# is added. The stage fails if any hold endpoint stays under ECO_HOLD_TARGET_PS with no candidate
# left.

set results $::env(RESULTS_DIR)
set corners [list $::env(ECO_CORNER)]
set target $::env(ECO_HOLD_TARGET_PS)
set setup_floor $::env(ECO_SETUP_FLOOR_PS)

proc corner_libs {corner} {
  # The flow's TT list holds the cells alone, and the macros have a single view
  switch $corner {
    SS { return $::env(SLOW_LIB_FILES) }
    FF { return $::env(FAST_LIB_FILES) }
    TT { return [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  }
}

proc load_timing {odb sdc} {
  read_db $odb
  # The routed database holds the flavours of the flow. The RVT one is added for the swap.
  set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $rvt_lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  if {![llength [get_lib_cells */BUFx2_ASAP7_75t_R]]} {
    utl::error FLW 10 "No RVT Liberty is loaded: the ECO variant must list RVT in ASAP7_USE_VT."
  }
  # The parasitics come first: the SDC's port budgets count from the registers' mean clock
  # arrival, which it measures as it is read. Read before them, it chose another reference
  # register, and the scan-in hold slack read 7 ps worse than sign-off's at FF.
  foreach corner $::corners {
    read_spef -corner $corner $::env(BASE_RESULTS)/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Worst slack of a kind at each corner, in ps
proc corner_slacks {min_max} {
  set slacks {}
  foreach corner $::corners {
    set path [lindex [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1] 0]
    lappend slacks $corner [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  return $slacks
}

proc report_state {label} {
  puts "\n$label (ps)"
  puts "Setup worst slack by corner: [corner_slacks max]"
  puts "Hold worst slack by corner: [corner_slacks min]"
  puts "Setup failing endpoints: [sta::endpoint_violation_count max]"
  puts "Hold failing endpoints: [sta::endpoint_violation_count min]"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The slowest flavour of a master, or nothing if it is one already or has none
proc rvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem]} {
    return ""
  }
  set twin ${stem}_ASAP7_75t_R
  if {[[ord::get_db] findMaster $twin] eq "NULL" || ![llength [get_lib_cells */$twin]]} {
    return ""
  }
  return $twin
}

# Worst hold slack of a pin over the corners, in ps
proc pin_hold {pin} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -to $pin -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Worst setup slack of the paths through a cell's outputs and, for a flip-flop, into its inputs, in ps
proc cell_setup {inst} {
  # A path found by one search is stale after the next, so each slack is read at once
  set worst 1e9
  set pins [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {[llength [get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock == 1"]]} {
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input && is_register_clock == 0"]
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Cells on a path's data arrival that have an RVT twin: buffers and inverters nearest the endpoint
# first, then the launching flip-flop. Logic gates keep their flavour.
proc candidates {path} {
  set cells {}
  set launch {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst liberty_cell]
    set twin [rvt_twin [get_property $cell name]]
    if {$twin eq ""} {
      continue
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend cells [list [get_full_name $inst] $twin]
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} {
      set launch [list [list [get_full_name $inst] $twin]]
    }
  }
  return [concat $cells $launch]
}

if {$::env(ECO_STEP) eq "repair"} {

load_timing $::env(BASE_RESULTS)/6_final.odb $::env(FLOW_MODE_SDC)
report_state "BEFORE THE ECO"
set electrical_before [electrical_violations]

set swaps {}
set tried {}
for {set round 1} {$round <= 20} {incr round} {
  # Endpoint names first: a path found before a swap is stale after it
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  if {![llength $endpoints]} {
    break
  }
  set progress 0
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
    set before [get_property $path slack]
    if {$before >= $target} {
      continue
    }
    foreach candidate [candidates $path] {
      lassign $candidate inst twin
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set master [get_property [get_cells $inst] ref_name]
      replace_cell $inst $twin
      set after [pin_hold $endpoint]
      set setup [cell_setup $inst]
      if {$after > $before && $setup >= $::setup_floor && [electrical_violations] <= $electrical_before} {
        puts [format "Swap %s %s -> %s: %s hold %.1f -> %.1f ps, setup through it %.1f ps" \
          $inst $master $twin $endpoint_name $before $after $setup]
        lappend swaps [list $inst $master $twin $endpoint_name $before $after $setup]
        set progress 1
        break
      }
      puts [format "Swap %s %s -> %s undone: %s hold %.1f -> %.1f ps, setup through it %.1f ps" \
        $inst $master $twin $endpoint_name $before $after $setup]
      replace_cell $inst $master
    }
  }
  if {!$progress} {
    break
  }
}

set left {}
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100 -endpoint_path_count 1] {
  lappend left [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
report_state "AFTER THE ECO"
puts "ECO: [llength $swaps] cells swapped to RVT"
foreach {name slack} $left {
  puts [format "ECO: %s stays at %.1f ps hold, under the target of %s ps" $name $slack $target]
}
if {[llength $left]} {
  utl::error FLW 11 "[expr {[llength $left] / 2}] hold endpoints stay under the target of $target ps."
}
if {[sta::endpoint_violation_count max] || [electrical_violations] > $electrical_before} {
  utl::error FLW 12 "The swaps left setup misses or new slew or capacitance violations."
}

# The swapped cells' list, for the record
set list [open $results/6_0_eco_swaps.txt w]
puts $list "# instance old_master new_master endpoint hold_before_ps hold_after_ps setup_through_ps"
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list

write_db $results/6_1_fill.odb
file copy -force $::env(BASE_RESULTS)/5_route.sdc $results/5_route.sdc
file copy -force $::env(BASE_RESULTS)/5_route.sdc $results/6_1_fill.sdc

} else {

load_timing $results/6_1_fill.odb $::env(FLOW_MODE_SDC)
set mode [file rootname [file tail $::env(FLOW_MODE_SDC)]]
report_state "ECO RESULT AT $::env(ECO_CORNER) IN $mode"
set failed {}
set swaps [open $results/6_0_eco_swaps.txt]
foreach line [split [read $swaps] \n] {
  if {[string match "#*" $line] || ![llength $line]} {
    continue
  }
  set inst [lindex $line 0]
  set setup [cell_setup $inst]
  puts [format "Swapped %s: setup through it %.1f ps" $inst $setup]
  if {$setup < $setup_floor} {
    lappend failed "setup through $inst"
  }
}
close $swaps
if {[sta::endpoint_violation_count max]} {
  lappend failed "setup"
}
if {[sta::endpoint_violation_count min]} {
  lappend failed "hold"
}
if {[electrical_violations]} {
  lappend failed "slew or capacitance"
}
if {[llength $failed]} {
  utl::error FLW 13 "The ECO result fails at $::env(ECO_CORNER) in $mode: [join $failed {, }]."
}
puts "ECO CHECK PASS at $::env(ECO_CORNER) in $mode"

}
