source flow/setup.tcl
source flow/report.tcl

# route repair by ECO
# The detailed route stops after a fixed number of iterations and may leave violations in a crowded spot.
# Running the router again over the routed database kept those wires and hardly moved the count (47 to 46
# in four iterations on the lane). Here every signal net that the route's violation report names loses
# its wires and is routed again along its global-route guides, with the clean wiring around it kept.
read_db $build_dir/route.odb
design_ready
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

set report [open $build_dir/route.drc.rpt]
set names {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
  }
}
close $report
set block [ord::get_db_block]
set nets {}
foreach name $names {
  # the report escapes the brackets of flattened register names as the database does, and of ports not
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "route_eco: no net $name from route.drc.rpt" }
  lappend nets $net
}
puts "route_eco: [llength $nets] nets named in route.drc.rpt"

if {[llength $nets]} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $build_dir/route_eco.drc.rpt -droute_end_iter 16 -verbose 1
} else {
  close [open $build_dir/route_eco.drc.rpt w]
}
check_antennas -report_file $build_dir/route_eco.antenna.rpt
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "route_eco: supply net $net is not connected" }
}

stage_done route_eco
write_verilog $build_dir/route_eco.v

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
timing_report route_eco
