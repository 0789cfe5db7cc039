# usage: CORNER=slow TOP_NETLIST=top/layout/final.v LANE_NETLIST=lane/layout/final.v
#   TOP_SPEF=top/parasitics/SS.spef LANE_SPEF=lane/parasitics/SS.spef sta -no_splash -exit scripts/div_start_report.tcl
# DEVELOPMENT=1 allows a run without SPEF and with ideal clocks, on netlists written before the clock tree.
set corner $::env(CORNER)
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT)}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set check div_start_report

proc fail {message} {
  puts "FAIL div_start_report $::corner: $message"
  exit 1
}

# The register named path, whatever suffix synthesis gave it (restart$_DFF_P_, restart_reg).
# Synthesis names the distribution register after the soa_clkrst output that it drives, lane_div_start.
proc register {path} {
  set found {}
  set names [expr {$path eq "u_clkrst/div_start_dist" ? {u_clkrst/div_start_dist u_clkrst/lane_div_start} : [list $path]}]
  foreach name $names {
    foreach cell [get_cells -quiet $name*] {
      if {[regexp "^${name}(\\$.*|_reg.*)?$" [string map {\\ ""} [get_full_name $cell]]] && [get_property $cell liberty_cell] ne ""} {
        lappend found $cell
      }
    }
  }
  if {[llength $found] > 1} { fail "[llength $found] registers match $path" }
  return $found
}

# The whole run is caught, so that an input or tool error also ends on a FAIL line.
try {
  source scripts/flat_design.tcl
  if {!$development} {
    set missing [unannotated_loads]
    puts "FIGURE div_start_${corner}_unannotated_loaded_nets [llength $missing]"
    if {[llength $missing]} { fail "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 9]" }
  }
  read_sdc constraints/icterine_soa.flat.sdc
  if {!$development} { set_propagated_clock [all_clocks] }

  # distribution
  # The port register and the distribution register feed the top's two restart stages and each lane's
  # two, so that all nine dividers restart on the same clk_core edge.
  set chains [dict create top {u_clkrst/div_start_in u_clkrst/div_start_dist u_clkrst/restart_stage u_clkrst/restart}]
  for {set lane 0} {$lane < 8} {incr lane} {
    dict set chains lane$lane [list u_clkrst/div_start_in u_clkrst/div_start_dist u_lane$lane/u_div/start_q u_lane$lane/u_div/restart]
  }
  set without_restart {}
  set without_stage {}
  set cells {}
  dict for {divider chain} $chains {
    foreach path $chain {
      if {[dict exists $cells $path]} continue
      set cell [register $path]
      if {$cell eq ""} {
        if {$path eq [lindex $chain end]} { lappend without_restart $path } else { lappend without_stage $path }
        continue
      }
      dict set cells $path $cell
    }
  }
  if {[llength $without_restart]} { fail "no restart register for [llength $without_restart] of 9 dividers: $without_restart" }
  if {[llength $without_stage]} { fail "no distribution register [lsort -unique $without_stage]" }

  # stages
  set stages {}
  set search_depth 50
  dict for {divider chain} $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      if {[dict exists $stages "$from $to"]} continue
      # The search names only the capturing register. A -from register would make the timer search the
      # whole flat design again for each stage, which took hours, while the paths into one register are
      # enumerated on the timing it already has. The worst paths into the register are taken, and the
      # worst of those that start at the stage before it stands for the stage.
      set paths [find_timing_paths -to [dict get $cells $to] -path_delay min_max \
                   -group_path_count $search_depth -endpoint_path_count $search_depth]
      set stage {}
      foreach path $paths {
        set start [get_property $path startpoint]
        if {[sta::object_type $start] ne "Pin"
            || [get_full_name [get_cells -of_objects $start]] ne [get_full_name [dict get $cells $from]]} continue
        set side [dict get {max setup min hold} [$path min_max]]
        set slack [get_property $path slack]
        if {[dict exists $stage $side] && [dict get $stage $side] <= $slack} continue
        dict set stage $side $slack
        dict set stage ${side}_arrival [sta::time_sta_ui [$path data_arrival_time]]
        dict set stage ${side}_clock [sta::time_sta_ui [$path target_clk_delay]]
      }
      foreach side {setup hold} {
        if {![dict exists $stage $side]} { fail "no $side path from $from to $to among the $search_depth worst into it" }
      }
      dict set stages "$from $to" $stage
    }
  }

  # tables
  puts "\nStages of the div_start distribution at the $corner corner (slack in ps)"
  puts [format "%-36s %-36s %9s %9s" from to setup hold]
  dict for {pair stage} $stages {
    set names [lmap path $pair {get_full_name [dict get $cells $path]}]
    puts [format "%-36s %-36s %9.1f %9.1f" {*}$names [dict get $stage setup] [dict get $stage hold]]
  }

  puts "\nDivider restart registers (ps; arrivals count from the launching clk_core edge)"
  puts [format "%-8s %-36s %9s %9s %9s %9s" divider "restart register" setup hold clock data]
  puts [format "%-8s %-36s %9s %9s %9s %9s" "" "" "worst" "worst" arrival arrival]
  set clocks {}
  set arrivals {}
  set worst_setup {}
  set worst_hold {}
  dict for {divider chain} $chains {
    set setup {}
    set hold {}
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      lappend setup [dict get $stages "$from $to" setup]
      lappend hold [dict get $stages "$from $to" hold]
    }
    set last [dict get $stages "[lindex $chain end-1] [lindex $chain end]"]
    set setup [tcl::mathfunc::min {*}$setup]
    set hold [tcl::mathfunc::min {*}$hold]
    lappend worst_setup $setup
    lappend worst_hold $hold
    lappend clocks [dict get $last setup_clock]
    lappend arrivals [dict get $last setup_arrival]
    puts [format "%-8s %-36s %9.1f %9.1f %9.1f %9.1f" $divider [get_full_name [dict get $cells [lindex $chain end]]] $setup $hold \
            [dict get $last setup_clock] [dict get $last setup_arrival]]
    puts [format "FIGURE div_start_${corner}_${divider}_setup_ps %.1f" $setup]
    puts [format "FIGURE div_start_${corner}_${divider}_hold_ps %.1f" $hold]
  }
  puts [format "FIGURE div_start_${corner}_setup_ps %.1f" [tcl::mathfunc::min {*}$worst_setup]]
  puts [format "FIGURE div_start_${corner}_hold_ps %.1f" [tcl::mathfunc::min {*}$worst_hold]]
  puts [format "FIGURE div_start_${corner}_clock_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks]}]]
  puts [format "FIGURE div_start_${corner}_arrival_spread_ps %.1f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
} on error {message} {
  fail [regsub "^$check: " $message ""]
}

set kind [expr {$development ? "ideal clocks, development run" : "propagated clocks on sign-off's parasitics"}]
puts "PASS div_start_report $corner: all nine restart registers timed from the div_start port register, $kind"
