# ROUTE THE CHANGED NETS
# Sourced by flow/patch_eco.tcl after the edit and the placement, in the session that routed the block, since the
# global router marks the nets that the edit touched from its start_incremental call onwards.
set block [ord::get_db_block]

set changed_nets {}
foreach row [read_list $patch_dir/nets_changed.txt] {
  set net [$block findNet [lindex [split $row] 0]]
  if {$net eq "NULL"} {
    utl::error FLW 30 "Changed net [lindex [split $row] 0] is not in the database."
  }
  lappend changed_nets $net
}

# Extra nets whose wires must go, such as those that an earlier router run named in a pin-access stop
if {[info exists ::env(ECO_EXTRA_NETS)]} {
  foreach name $::env(ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 31 "Extra net $name is not in the database."
    }
    lappend changed_nets $net
  }
}

# Fallback: every signal net is routed again on the frozen placement and tree, from its global-route guides
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend changed_nets $net
    }
  }
  set changed_nets [lsort -unique $changed_nets]
}

# A net keeps its wires unless its pins changed, so the router reads it back as routed
set destroyed 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Wires removed from changed nets: $destroyed of [llength $changed_nets]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

# Without their guides, the nets that keep their wires get no track-assignment wires laid over the kept ones
if {[info exists ::env(ECO_KEPT_GUIDES)] && $::env(ECO_KEPT_GUIDES) eq "drop"} {
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr dropped
    }
  }
  puts "Guides dropped from nets that keep their wires: $dropped"
}

# WIRES BEFORE THE ROUTER
# The size and the step count of each net's wire encoding, so that the stage can count the nets that the router
# changed beside the edited ones. A net rerouted to the same encoding size and step count is missed here, and the
# sign-off frozen group gives the exact count.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      dict set signatures [$net getName] "[$wire length] [$wire count]"
    }
  }
  return $signatures
}

# In the fallback no net has wires before the router, and the frozen group compares the result with release 1.1
set count_moved [expr {$route_mode eq "rebuild"}]
if {$count_moved} {
  set before [wire_signatures]
}

# DETAILED ROUTE
# After a rebuilt route, the router that routed the block in this session keeps its own view of the kept wiring,
# and routes the nets whose wires the global router destroyed, as in the flow's antenna loop. In the fallback it
# routes every signal net from the guides.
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

# NETS THE ROUTER CHANGED
if {!$count_moved} {
  return
}
set after [wire_signatures]
set edited [dict create]
foreach net $changed_nets {
  dict set edited [$net getName] 1
}
set moved {}
dict for {name signature} $after {
  if {[dict exists $edited $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    lappend moved $name
  }
}
puts "Nets edited: [dict size $edited], other nets whose wires changed: [llength $moved]"
set report [open $::env(REPORTS_DIR)/patch_nets_moved.txt w]
foreach name $moved {
  puts $report $name
}
close $report
