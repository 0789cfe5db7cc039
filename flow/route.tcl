source flow/setup.tcl
source flow/report.tcl
source flow/parasitics.tcl

# The top routes the database of its hold pass on global routes (grt_hold.tcl) in two stages, so that a
# route that outlasts a working session can be taken up again from its database: route_start stops after
# the iteration numbered ROUTE_START_ITERATIONS (set in the Makefile), the router counting from 0, and
# route goes on from its wires until it converges. The router keeps the routed nets through its first
# three iterations and then repairs their violations.
set stage $::env(STAGE)
if {$stage eq "route_start"} {
  read_db $build_dir/grt_hold.odb
} else {
  read_db $build_dir/[expr {$level eq "icterine_soa" ? "route_start" : "grt"}].odb
}
design_ready

# detailed route
# The router runs until it converges. A lane whose pins were packed at one track next to their cells rose
# from 296 to 2,112 violations at the 19th iteration, all above the pin band.
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$max_layer -clock $clock_layers

# A net that repair left with its driver alone keeps the guides of its old route, which no longer reach
# the driver once it is legalized, and the router stops on it (DRT-0222, four such nets at the top).
set unloaded 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength [$net getGuides]]} {
    $net clearGuides
    incr unloaded
  }
}
puts "route: guides of $unloaded nets without loads dropped"

# A rule's wider wires keep their double spacing but take the layer's own width here. Every routing layer
# of the kit takes rectangles only, and the detailed route of the 9db7d4f top, whose trunks had double
# width on M6 and M7, kept 9 rectangle-only markers on M6, unchanged from its eighth to its sixteenth
# iteration; trees without the rule had routed with none. The global route has reserved the double width,
# so the guides hold.
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      puts "route: rule [$rule getName] on [$layer getName] at the layer's width, [$layer_rule getSpacing] spacing"
    }
  }
}

# The marker report is also written every fifth iteration, so that a route that stalls can be read on
# its marker map before it ends.
set end_iteration [expr {$stage eq "route_start" ? [list -droute_end_iter $::env(ROUTE_START_ITERATIONS)] : {}}]
detailed_route -output_drc $build_dir/$stage.drc.rpt -drc_report_iter_step 5 -output_maze $build_dir/$stage.maze.log \
  -verbose 1 {*}$end_iteration
if {$stage eq "route_start"} {
  stage_done route_start
  exit
}
check_antennas -report_file $build_dir/route.antenna.rpt

# fill
filler_placement [concat {*}[lmap vt {L R SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "route: supply net $net is not connected" }
}

stage_done route
write_verilog $build_dir/route.v

# timing on sign-off's extraction, after the database is written because extraction drops the router's
# patches
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
signoff_parasitics $build_dir/route.spef
timing_report route
