source flow/setup.tcl
source flow/report.tcl
source flow/parasitics.tcl
source flow/route_access.tcl

# The top's last ECO pass (eco_wire), after eco_slew: upper-layer routing of the wires still over the
# 0.32 ns slew limit at SS. Those wires run about 180 um from the north edge down the channel between
# lanes 1 and 2, which may hold no cell, so no repeater can stand along them, and the global router had
# put their long run on M3 (36 ohm/um in the kit's figures). Each listed net is routed again, its
# global route held to M6 and M7, which cross the lanes (whose own wires end at M5) at a third of M3's
# resistance, and its pins reached through the layers below; the detailed router follows those guides
# but may leave them. No cell is added, resized or moved.
# One corner a session: the slow session lists the nets, the fast one routes them and extracts, and a
# second slow session reports timing and slew on that extraction.
set stage $::env(STAGE)
set db [ord::get_db]
set block_start [clock seconds]
proc step {label} {
  global block_start stage
  puts [format "%s: %s at %d s" $stage $label [expr {[clock seconds] - $block_start}]]
}

proc load {odb spef} {
  global build_dir level block
  read_db $build_dir/$odb
  design_ready
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_signoff_parasitics $build_dir/$spef
  step loaded
}

if {$stage eq "eco_wire_report"} {
  load eco_wire.odb eco_wire.spef
  timing_report eco_wire_report
  report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_wire_report.slew.rpt
  puts [exec cat $build_dir/eco_wire_report.slew.rpt]
  exit
}

# nets with a pin over the SDC's slew limit at SS and a span of more than 100 um
if {$stage eq "eco_wire_list"} {
  load eco_slew.odb eco_slew.spef
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach {all pin slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[$net getSigType] eq "CLOCK" || [lsearch -exact $nets $net] >= 0} continue
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span <= 100.0} {
      puts "eco_wire: [$net getName] at $pin, $slew ps, left alone, span [format %.1f $span] um"
      continue
    }
    lappend nets $net
    puts "eco_wire: [$net getName] at $pin, $slew ps, span [format %.1f $span] um"
  }
  set out [open $build_dir/eco_wire_list.nets w]
  foreach net $nets { puts $out [$net getName] }
  close $out
  puts "eco_wire: [llength $nets] nets to route on M6 and M7"
  exit
}

load eco_slew.odb eco_slew.spef
set source [open $build_dir/eco_wire_list.nets]
set nets {}
foreach name [split [string trim [read $source]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_wire: no net $name" }
  lappend nets $net
}
close $source
if {![llength $nets]} { error "eco_wire: no net listed" }

# Fillers and decaps are taken out for the route and put back after it, as in flow/eco_route.tcl.
remove_fillers
global_route -start_incremental
# The incremental router routes a net again only where its pins have moved, so each net is made anew
# under its own name, with the same pins, and its wire goes with the old one.
set fresh_nets {}
foreach net $nets {
  set name [$net getName]
  if {[llength [$net getBTerms]]} { error "eco_wire: $name reaches a port" }
  set fresh [odb::dbNet_create $block ${name}_eco_wire]
  foreach iterm [$net getITerms] {
    if {[$iterm getModNet] ne "NULL"} { error "eco_wire: [$iterm getName] is on a hierarchical net" }
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  lappend fresh_nets $fresh
}
set nets $fresh_nets
set_routing_layers -signal M6-M7 -clock $clock_layers
global_route -end_incremental -verbose
set_routing_layers -signal M2-$max_layer -clock $clock_layers
foreach net $nets {
  set layers {}
  foreach guide [$net getGuides] { dict incr layers [[$guide getLayer] getName] }
  puts "eco_wire: guides of [$net getName] on [lsort [dict keys $layers]]"
  if {![dict exists $layers M7]} { error "eco_wire: [$net getName] has no guide on M7" }
}
step "incremental global route closed"

set_thread_count $::env(THREADS)
route_with_access_retries eco_wire detailed_route -output_drc $build_dir/eco_wire.drc.rpt \
  -drc_report_iter_step 5 -output_maze $build_dir/eco_wire.maze.log -verbose 1
check_antennas -report_file $build_dir/eco_wire.antenna.rpt
step routed

filler_placement [concat {*}[lmap vt {L R SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "eco_wire: supply net $net is not connected" }
}
check_placement -verbose

stage_done eco_wire
write_verilog $build_dir/eco_wire.v
signoff_parasitics $build_dir/eco_wire.spef
timing_report eco_wire
step done
