# The top's second route stage: flow/route.tcl, which takes up the first stage's database, with a router
# that first removes the wires of every scan-enable net and then runs again after each stop on a pin
# without an access point (flow/route_access.tcl). The first stage routes from global routes alone and
# runs flow/route.tcl as it is.
source flow/route_access.tcl
rename detailed_route router_detailed_route
proc detailed_route {args} {
  set nets [scan_enable_nets *]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route: wires of [llength $nets] scan-enable nets removed"
  route_with_access_retries route router_detailed_route {*}$args
}
source flow/route.tcl
