# INCREMENTAL REROUTE OF THE CHANGED NETS (not part of the build)
# Fragments of flow/patch_route.tcl for a reroute of the changed nets alone, on a database whose other nets keep
# their wires. On release 1.1's routed database they ran at commit ae065d1 (make patch-eco) and at commit 95a748a
# (with PATCH_EXTRA_NETS and PATCH_KEPT_GUIDES), and after a route rebuilt in the same session at commit ccb1378
# (make patch-eco PATCH_ROUTE_MODE=rebuild). The records of those runs are runs/, Functional ECO, runs 7 and 8.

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

# The size and the step count of each net's wire encoding, so that the stage can count the nets that the router
# changed beside the edited ones. A net rerouted to the same encoding size and step count is missed here.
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
set before [wire_signatures]

# ... the detailed route and the antenna loop of flow/patch_route.tcl ...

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
