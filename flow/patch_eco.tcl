read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# NETLIST FOR THE CONE PATCH
# eco/cone_patch.py reads the netlist and the locations (cell centres and port pins in um). The run
# ends here unless ECO_PATCH_DIR names the folder of its results as well.
if {[info exists ::env(ECO_NETLIST)]} {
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
  if {![info exists ::env(ECO_PATCH_DIR)]} {
    exit
  }
}

set patch_dir $::env(ECO_PATCH_DIR)
set summary [open $patch_dir/summary.txt]
puts [string trim [read $summary]]
close $summary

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

# The routed database has its rows filled, so the new cells would find no free site
remove_fillers

# With ECO_PLACE_ONLY set, the edited and placed database is written unrouted
set route [expr {![info exists ::env(ECO_PLACE_ONLY)]}]

# The global router records every net that the edit and the placement touch from here on
if {$route} {
  global_route -start_incremental
}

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

# INCREMENTAL ROUTE
# The nets whose pins changed are the ones to reroute: the new nets, and the old ones that gained
# or lost a pin. The swept cells' dead nets are gone with their wires.
set changed 0
foreach name [read_list $patch_dir/nets_changed.txt] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 24 "Changed net $name is not in the database."
  }
  incr changed
}
puts "Nets whose pins changed: $changed"
if {$route} {
  source [file join [file dirname [info script]] patch_route.tcl]
}

write_db $::env(ECO_RESULT_ODB)
