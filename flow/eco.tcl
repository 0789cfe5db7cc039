source flow/setup.tcl
source flow/report.tcl
source flow/parasitics.tcl
source flow/clock.tcl
source flow/vt.tcl

# Post-route repair on sign-off's extraction, one corner a session: slew and setup at the slow corner,
# then hold at the fast one and hold again at the slow one.
# Every repair is a swap between Vt flavours, which share footprint and pins, so no wire changes and the
# routed database stays clean. Buffers and new wires were tried first: the router, run again on the routed
# lane, stopped on pins without an access point (DRT-1231) on nets that the repair had not touched.
set corner $::env(CORNER)
# The top runs the three passes again after its ECO with new cells (eco_route.tcl), on that ECO's
# extraction.
set stage $::env(STAGE)
foreach passes {{route eco_slow eco_fast eco} {eco_route eco_final_slow eco_final_fast eco_final}} {
  if {[lsearch $passes $stage] > 0} break
}
set previous [lindex $passes [expr {[lsearch $passes $stage] - 1}]]
read_db $build_dir/$previous.odb
design_ready
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# The wires are those of the route stage, whose extraction is read here. Extraction in this session
# would rewrite the routed wires.
read_signoff_parasitics $build_dir/[lindex $passes 0].spef
timing_report ${stage}_in

set db [ord::get_db]
set block [ord::get_db_block]
set flavours {_SL _L _R}
set hold_margin 4.0
set setup_guard 25.0
# a step of one flavour costs a cell up to about this much at the slow corner
set step_cost 12.0

proc twin {inst step} {
  global db flavours
  set name [[$inst getMaster] getName]
  foreach flavour $flavours {
    if {[string match *$flavour $name]} {
      set index [expr {[lsearch $flavours $flavour] + $step}]
      if {$index < 0 || $index >= [llength $flavours]} { return NULL }
      return [$db findMaster [regsub "$flavour\$" $name [lindex $flavours $index]]]
    }
  }
  return NULL
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::is_clock $pin]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
  }
  return $cells
}

# setup slack of each cell at the slow corner, for the hold repair at the fast one
set slack_file $build_dir/[lindex $passes 1].cell_slack
proc write_cell_slacks {} {
  global block slack_file
  set out [open $slack_file w]
  foreach inst [$block getInsts] {
    set slack [slvt_slack $inst]
    if {$slack ne ""} { puts $out "[$inst getName] $slack" }
  }
  close $out
}
set slow_slack {}
if {$corner eq "fast"} {
  set source [open $slack_file]
  # A line is split at its last space and not read as a Tcl list, which would take the backslashes out of
  # an escaped name such as u_fetch/rdata_prev\[0\] and miss it in the database.
  foreach line [split [string trim [read $source]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name slack]} { error "eco: unparsed line in $slack_file: $line" }
    dict set slow_slack $name $slack
  }
  close $source
}
proc setup_room {inst} {
  global corner slow_slack
  if {$corner eq "slow"} { return [slvt_slack $inst] }
  if {[dict exists $slow_slack [$inst getName]]} { return [dict get $slow_slack [$inst getName]] }
  return ""
}

# A swap to SLVT is taken only while the level's SLVT share stays within slvt_max (flow/levels.tcl).
proc make_faster {inst} {
  global slvt_room
  set faster [twin $inst -1]
  if {$faster eq "NULL"} { return 0 }
  if {[string match *_SL [$faster getName]]} {
    if {$slvt_room <= 0} { return 0 }
    incr slvt_room -1
  }
  $inst swapMaster $faster
  return 1
}

# slew and capacitance
# A driver is made one flavour faster at a time, which lowers its output transition.
if {$::env(MODE) eq "setup"} {
  set slvt_room [slvt_room]
  for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $pin]] }
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
      }
    }
    if {![llength $drivers]} break
    set swapped 0
    foreach inst $drivers {
      incr swapped [make_faster $inst]
    }
    puts "eco: round $round, [llength $drivers] drivers of slew or load violations, $swapped made faster"
    if {!$swapped} break
  }

  # setup
  # Each cell of a path under the target at this corner goes one flavour faster a round, at most two
  # steps (RVT to LVT to SLVT); the twin has the
  # same footprint and pins, so no wire moves. On the routed top of 350f82f one crossbar path,
  # u_crossbar/bank_q[78] to u_boundary4/xbar_rdata[78], missed by 11.5 ps at SS through three RVT wire
  # buffers and an LVT OAI22 that the stage had no move for. The fast pass then slows cells for hold
  # only where the slack file written below leaves room.
  set setup_target 3.0
  set made_faster {}
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target]
    if {![llength $paths]} break
    set swapped 0
    foreach path $paths {
      foreach inst [path_cells $path] {
        if {[dict exists $made_faster [$inst getName]] && [dict get $made_faster [$inst getName]] >= 2} continue
        if {![make_faster $inst]} continue
        dict incr made_faster [$inst getName]
        incr swapped
      }
    }
    puts "eco: setup round $round, [llength $paths] paths under $setup_target ps, $swapped cells made faster"
    if {!$swapped} break
  }
}

# hold
# On each path under the margin, the cell with the most setup slack at the slow corner moves one flavour
# slower, until the path meets the margin. The setup guard counts every step already taken on the cell.
set steps {}
set failing {}
for {set round 0} {$round < 12} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} break
  # Paths are read out before any swap, since a swap leaves the others' arcs stale.
  set routes [lmap path $paths { list [get_full_name [get_property $path endpoint]] [path_cells $path] }]
  set changed 0
  set failing {}
  set this_round {}
  foreach route $routes {
    lassign $route endpoint cells
    set best ""
    set best_room ""
    if {[llength [lmap inst $cells { if {[dict exists $this_round $inst]} { set inst } else continue }]]} continue
    foreach inst $cells {
      set slower [twin $inst 1]
      if {$slower eq "NULL"} continue
      set room [setup_room $inst]
      if {$room eq ""} { set room 1000.0 }
      set taken [expr {[dict exists $steps [$inst getName]] ? [dict get $steps [$inst getName]] : 0}]
      set room [expr {$room - ($taken + 1) * $step_cost}]
      if {$room < $setup_guard} continue
      if {$best eq "" || $room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best eq ""} {
      lappend failing $endpoint
      continue
    }
    $best swapMaster [twin $best 1]
    dict set this_round $best 1
    dict incr steps [$best getName]
    incr changed
  }
  puts "eco: hold round $round, [llength $paths] paths under $hold_margin ps, $changed cells made slower"
  if {!$changed} break
}
if {[llength $failing]} { puts "eco: no cell left to slow on [llength $failing] endpoints: [lrange $failing 0 9]" }

# setup
# A slow-corner check after the hold swaps: every cell that this stage slowed on a failing path is
# restored.
if {$corner eq "slow"} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]
  set routes [lmap path $paths { path_cells $path }]
  foreach cells $routes {
    foreach inst $cells {
      if {[dict exists $steps [$inst getName]] && [dict get $steps [$inst getName]] > 0} {
        $inst swapMaster [twin $inst -1]
        dict incr steps [$inst getName] -1
      }
    }
  }
  if {[llength $paths]} { puts "eco: [llength $paths] setup failures after the hold swaps, their slowed cells restored" }
  if {$stage eq [lindex $passes 1]} { write_cell_slacks }
}

set total 0
dict for {name count} $steps { incr total [expr {abs($count)}] }
puts "eco: [dict size $steps] cells changed flavour, $total steps"

lassign [slvt_share] slvt logic
puts [format "eco: SLVT %d of %d logic cells (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
stage_done $stage
write_verilog $build_dir/$stage.v
timing_report $stage
report_clock_latencies $stage
