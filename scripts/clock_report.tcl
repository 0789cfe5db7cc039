# usage: CORNER=slow DESIGN=build/flow/soa_lane/cts.odb [SPEF=lane/parasitics/SS.spef] [LANE_PIN_PS=250]
#   openroad -no_splash -exit scripts/clock_report.tcl
# At the top, LANE_LIB names the lane's Liberty view for the corner. LANE_PIN_PS, the latest arrival at
# the lane clock pins from the top's report, is added to the lane's insertion delays.
set corner $::env(CORNER)
set design $::env(DESIGN)
set platform_dir /opt/orfs/flow/platforms/asap7
set_thread_count 4

if {![file readable $design] || ![file size $design]} { error "clock_report: no database $design" }
read_db $design
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {soa_lane icterine_soa}} { error "clock_report: unknown level $level" }

# libraries
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_2\[12\]*]
  }
}
if {$level eq "icterine_soa"} {
  foreach ram {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} {
    read_liberty $platform_dir/lib/NLDM/$ram.lib
  }
  if {![info exists ::env(LANE_LIB)] || ![file readable $::env(LANE_LIB)]} { error "clock_report: LANE_LIB is needed at the top" }
  read_liberty $::env(LANE_LIB)
}

# parasitics and constraints
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  if {![file readable $::env(SPEF)] || ![file size $::env(SPEF)]} { error "clock_report: no SPEF $::env(SPEF)" }
  read_spef $::env(SPEF)
  # unused outputs and dummy clock loads stay unannotated, a SPEF of another design leaves most nets so
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "clock_report: unread annotation report: $annotation" }
  if {$unannotated > 0.05 * [sta::network_leaf_instance_count]} { error "clock_report: $unannotated drivers without parasitics" }
} else {
  # no extraction yet, so clock wires are estimated on M5 as the tree was built
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: wires estimated from placement, no SPEF"
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# origin
# Insertion counts from the clk_core port pin, so the driving cell of the constraints is left out. The lane
# adds the top's arrival at its pin when it is given.
sta::worst_slack_cmd max
set port [lindex [[sta::get_port_pin [get_ports clk_core]] vertices] 0]
set offset [expr {-[sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $port rise max] arrival]]}]
if {$level eq "soa_lane"} {
  set pin 0.0
  if {[info exists ::env(LANE_PIN_PS)]} { set pin $::env(LANE_PIN_PS) }
  puts "clock_report: $pin ps from the top's clk_core port to the lane pin"
  set offset [expr {$offset + $pin}]
}

# divider registers
# The registers that drive a divided clock's mux, through inverters and buffers, are clocked ahead of the
# tree on purpose and are no sinks of it.
set registers {}
foreach cell [all_registers] { dict set registers [get_full_name $cell] 1 }
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set pins [get_property $clock sources]
  while {[llength $pins]} {
    set pins [lassign $pins pin]
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
      if {[sta::is_clock $input]} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[dict exists $registers [get_full_name $cell]]} {
          dict set dividers [get_full_name $cell] 1
        } elseif {[regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
          lappend pins $driver
        }
      }
    }
  }
}
puts "clock_report: divider registers [lsort [dict keys $dividers]]"

# latest rising arrival at every register clock pin
# Clock gates, SRAMs, lanes and dividers are left out. A gate's clock pin sits upstream of the sinks it
# gates, and the SRAM and lane clock pins are reported apart at the top.
set arrival {}
set domain {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(ICG|fakeram|soa_lane)} [get_property $cell ref_name]] || [dict exists $dividers [get_full_name $cell]]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { incr unclocked; continue }
  if {[llength $clocks] > 1} { error "clock_report: [get_full_name $pin] has clocks [lmap clock $clocks {get_name $clock}]" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set time [expr {[sta::time_sta_ui [$path arrival]] + $offset}]
  dict set arrival [get_full_name [get_cells -of_objects $pin]] $time
  dict lappend domain [get_name [lindex $clocks 0]] $time
}
if {$unclocked} { puts "clock_report: $unclocked register clock pins without a clock" }

set failures 0
proc judge {name value limit} {
  global failures
  puts [format "FIGURE %s %.1f" $name $value]
  if {$value > $limit} {
    puts [format "FAIL %s %.1f ps over its limit of %.0f ps" $name $value $limit]
    incr failures
  }
}

# insertion and skew per clock
set skew_limit [expr {$level eq "soa_lane" ? 80 : 100}]
foreach clock {clk_core clk_half clk_qtr} {
  if {![dict exists $domain $clock]} {
    if {$clock eq "clk_qtr" && $level eq "soa_lane"} continue
    error "clock_report: no register of $clock"
  }
  set times [dict get $domain $clock]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set limit [expr {$clock eq "clk_core" ? 595 : 714}]
  puts "clock_report: $clock reaches [llength $times] register clock pins"
  judge clock_${corner}_${clock}_insertion_max_ps $latest $limit
  puts [format "FIGURE clock_${corner}_${clock}_insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts [format "FIGURE clock_${corner}_${clock}_insertion_min_ps %.1f" $earliest]
  judge clock_${corner}_${clock}_skew_ps [expr {$latest - $earliest}] $skew_limit
}

# crossing registers
# Each endpoint of a path between two family clocks contributes its worst setup and its worst hold path.
set family [lsort [dict keys $domain]]
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture || "pclk" in [list $launch $capture]} continue
    set pairs 0
    set worst 0.0
    foreach side {max min} {
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {![dict exists $arrival $start] || ![dict exists $arrival $end]} continue
        set worst [expr {max($worst, abs([dict get $arrival $start] - [dict get $arrival $end]))}]
        incr pairs
      }
    }
    if {!$pairs} continue
    puts "clock_report: $pairs register pairs from $launch to $capture"
    judge clock_${corner}_crossing_skew_ps_${launch}_to_$capture $worst 100
  }
}

# lane clock pins and SRAM clock pins at the top
if {$level eq "icterine_soa"} {
  foreach {name pattern} {lane u_lane*/clk_core sram u_*/u_ram/clk} {
    set times [lmap pin [get_pins $pattern] {
      expr {[sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]] + $offset}
    }]
    if {![llength $times]} { error "clock_report: no $name clock pins" }
    puts [format "FIGURE clock_${corner}_${name}_pin_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
    puts [format "FIGURE clock_${corner}_${name}_pin_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
  }
}

if {$failures} {
  puts "FAIL clock_report $level $corner: $failures figures over their limits"
  exit 1
}
puts "PASS clock_report $level $corner: insertion within 595 and 714 ps, skew within $skew_limit ps, crossings within 100 ps"
