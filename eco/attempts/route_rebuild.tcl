# ROUTE REBUILT IN THE EDIT SESSION (not part of the build)
# A fragment of flow/patch_eco.tcl as it ran at commit ccb1378 with make patch-eco PATCH_ROUTE_MODE=rebuild. Read
# after the flow's global route (ECO_ROUTE_FROM) and release 1.1's hold swaps, it routes the block again with the
# flow's arguments and thread count and runs the flow's antenna loop, so that the edit that follows and the reroute
# of the changed nets share the session that routed the block. The record of its run is runs/, Functional ECO, run 8.
set start [clock seconds]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
set rounds 1
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
puts "Route of release 1.1 rebuilt: [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"
if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 34 "The rebuilt route has violations, which release 1.1's route had not."
}
