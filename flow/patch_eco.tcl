# NETLIST FOR THE CONE PATCH
# eco/cone_patch.py reads release 1.1's netlist (ECO_START_ODB, the hold ECO's database) and the locations (cell
# centres and port pins in um). With ECO_NETLIST set, the run writes them and ends.
if {[info exists ::env(ECO_NETLIST)]} {
  read_db $::env(ECO_START_ODB)
  set block [ord::get_db_block]
  write_verilog $::env(ECO_NETLIST)
  set locations [open $::env(ECO_LOCATIONS) w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $locations [format "%s %.3f %.3f" [$inst getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $locations [format "port %s %.3f %.3f" [$bterm getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $locations
  puts "Netlist written to $::env(ECO_NETLIST), locations to $::env(ECO_LOCATIONS)"
  exit
}

# THE ROUTER'S ARGUMENTS
# Those of the flow's detailed route step, built from the same variables, so that every call here works to the
# same rules as the route of release 1.1.
proc flow_route_args {} {
  set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
  foreach {name flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER
      -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
      REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $flag $::env($name)
    }
  }
  lappend args -verbose 1 -drc_report_iter_step 5
  return $args
}

# Rows of a list file, without blank lines and comments
proc read_list {path} {
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend rows $line
    }
  }
  close $handle
  return $rows
}

# START
# The session starts from the flow's global route (ECO_ROUTE_FROM), whose placement and clock tree are release 1.1's.
# The edit goes into it, the global router routes the changed nets incrementally, and one detailed route with the
# flow's arguments routes every signal net from the guides. The sign-off frozen group counts the nets whose wiring
# differs from release 1.1's.
read_db $::env(ECO_ROUTE_FROM)
set block [ord::get_db_block]

# RELEASE 1.1'S HOLD SWAPS
# The hold ECO of release 1.1 swapped these cells to RVT on the routed database. The flavours share their
# footprint and pin shapes, so the swap needs no wire. Each cell must still have the master that the list
# names before its swap. The swaps come before either router starts, since a swap with the routers' callbacks
# registered stops the session ("map::at").
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set swapped 0
foreach line [read_list $::env(ECO_SWAPS)] {
  lassign $line name old new
  # The list has the timer's names; the database escapes the brackets of a bus bit in a flop's name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 35 "Swap of $name from $old: the cell is missing or has another master."
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 36 "Swap of $name to $new failed."
  }
  incr swapped
}
puts "Hold swaps of release 1.1 applied: $swapped"

set route_args [flow_route_args]
puts "Router arguments: $route_args"

set patch_dir $::env(ECO_PATCH_DIR)
set summary [open $patch_dir/summary.txt]
puts [string trim [read $summary]]
close $summary

# The flow fills the rows only after the route, so the new cells find free sites

# The global router records every net that the edit and the placement touch from here on
global_route -start_incremental

# EXISTING CELLS BEFORE THE EDIT
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "Cells before the edit: [dict size $existing]"

# NETLIST EDIT
source $patch_dir/edit.tcl

set removed [dict create]
foreach row [read_list $patch_dir/cells_removed.txt] {
  dict set removed [lindex [split $row] 0] 1
}

# NEW CELLS AT THEIR LOADS
# A cell that serves several registers starts at their mean location.
set added [dict create]
foreach row [read_list $patch_dir/cells_added.txt] {
  lassign [split $row] name master load_list point_list
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "New cell $name is not in the database after the edit."
  }
  set x 0
  set y 0
  set loads [split $load_list ,]
  foreach load $loads {
    set load_inst [$block findInst $load]
    if {$load_inst eq "NULL"} {
      utl::error FLW 21 "Load $load of new cell $name is not in the database."
    }
    lassign [$load_inst getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set added $name [list $x $y $point_list]
}
puts "Cells added: [dict size $added], removed: [dict size $removed]"

# LEGALISATION
# Every cell that was there before is locked, so only the new cells move. Each gets its own status
# back afterwards.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    $inst setPlacementStatus [lindex [dict get $existing $name] 3]
  }
}

# DISPLACEMENT
puts "\nNEW CELLS (um from the start at their load)"
puts [format "%-16s %-24s %9s %9s %8s  %s" cell master x y moved point]
set largest 0.0
dict for {name start} $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign $start start_x start_y point_list
  set moved [ord::dbu_to_microns [expr {abs($x - $start_x) + abs($y - $start_y)}]]
  set largest [expr {max($largest, $moved)}]
  puts [format "%-16s %-24s %9.3f %9.3f %8.3f  %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $moved $point_list]
}
puts [format "Largest displacement of a new cell: %.3f um (Manhattan)" $largest]

set moved_cells {}
set kept 0
dict for {name before} $existing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $removed $name]} {
      utl::error FLW 22 "Cell $name disappeared, but the patch did not remove it."
    }
    continue
  }
  incr kept
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $before} {
    lappend moved_cells $name
  }
}
puts "Existing cells kept: $kept, moved or changed in status: [llength $moved_cells]"
if {[llength $moved_cells]} {
  utl::error FLW 23 "[llength $moved_cells] existing cells moved, first [lindex $moved_cells 0]."
}

# SUPPLY AND PLACEMENT CHECK
global_connect
dict for {name start} $added {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 25 "Supply pin [[$iterm getMTerm] getName] of new cell $name is not connected."
    }
  }
}
check_placement -verbose
puts "Placement check passed, new cells' supply pins connected"

# CHANGED NETS
# The new nets, and the old ones that gained or lost a pin. The swept cells' dead nets are gone.
set changed 0
foreach name [read_list $patch_dir/nets_changed.txt] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 24 "Changed net $name is not in the database."
  }
  incr changed
}
puts "Nets whose pins changed: $changed"

# ROUTE
# The global router routes the changed nets into the guides, and the detailed router every signal net.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

set start [clock seconds]
detailed_route {*}$route_args
puts "Detailed route of the patch: [expr {[clock seconds] - $start}] s"

# ANTENNAS
# As the flow does after its own detailed route: repair, then route the repaired nets again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
puts "Antenna repair rounds: $rounds"
check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log

if {![design_is_routed]} {
  utl::error FLW 32 "The patch left unrouted nets."
}

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 33 "The patch's detailed route left $violations violations."
}

write_db $::env(ECO_RESULT_ODB)
