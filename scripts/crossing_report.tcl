# usage: CORNER=slow TOP_NETLIST=top/layout/final.v LANE_NETLIST=lane/layout/final.v
#   TOP_SPEF=top/parasitics/SS.spef LANE_SPEF=lane/parasitics/SS.spef sta -no_splash -exit scripts/crossing_report.tcl
# DEVELOPMENT=1 allows a run without SPEF and with ideal clocks, on netlists written before the clock tree.
# EXTRA_SDC names constraints read after the flat ones, for a bad input alone.
set corner $::env(CORNER)
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT)}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set check crossing_report

proc fail {message} {
  puts "FAIL crossing_report $::corner: $message"
  exit 1
}

proc level {name} {
  if {[regexp {^u_lane([0-7])/} $name -> lane]} { return lane$lane }
  return top
}

# The whole run is caught, so that an input or tool error also ends on a FAIL line.
try {
  source scripts/flat_design.tcl

  if {!$development} {
    set missing [unannotated_loads]
    puts "FIGURE crossing_${corner}_unannotated_loaded_nets [llength $missing]"
    if {[llength $missing]} { fail "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 9]" }
  }

  # constraints, with every path exception recorded as read
  set exceptions {}
  proc sdc_objects {items} {
    set objects {}
    foreach item $items {
      if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
        lappend objects {*}[get_clocks -quiet $item] {*}[get_ports -quiet $item] {*}[get_pins -quiet $item] {*}[get_cells -quiet $item]
      } else {
        lappend objects $item
      }
    }
    return $objects
  }
  proc record_exception {command words frame} {
    if {[dict get $frame type] eq "source"} {
      set place [dict get $frame file]:[dict get $frame line]
    } else {
      set place [info script]:$::sta::include_line
    }
    set place [string map [list [pwd]/ ""] $place]
    set sides {from {} to {} through {} groups {}}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> side]} {
        dict lappend sides $side {*}[sdc_objects [lindex $words [incr index]]]
      } elseif {$word eq "-group"} {
        dict lappend sides groups [lmap clock [sdc_objects [lindex $words [incr index]]] {get_name $clock}]
      } elseif {$word in {-name -comment}} {
        incr index
      }
    }
    set text [regsub -all {\s+} [string trim [dict get $frame cmd]] " "]
    lappend ::exceptions [dict merge $sides [dict create command $command place $place text $text]]
  }
  set wrapped {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  foreach command $wrapped {
    rename $command ::sdc_$command
    proc $command {args} [string map [list @ $command] {
      record_exception @ $args [info frame -1]
      tailcall ::sdc_@ {*}$args
    }]
  }
  read_sdc constraints/icterine_soa.flat.sdc
  foreach command $wrapped {
    rename $command ""
    rename ::sdc_$command $command
  }
  if {!$development} { set_propagated_clock [all_clocks] }
  # EXTRA_SDC adds constraints for a bad-input run only.
  if {[info exists ::env(EXTRA_SDC)]} {
    puts "crossing_report: extra constraints $::env(EXTRA_SDC), a bad-input run"
    read_sdc $::env(EXTRA_SDC)
  }

  # classes
  # A class is a pair of family clocks with the level of each end. Every path between two clocks of the
  # family belongs to at most one class, and the paths that belong to none are counted apart.
  set classes {}
  set class_of {}
  proc add_class {name label members} {
    dict set ::classes $name $label
    foreach member $members { dict set ::class_of $member $name }
  }
  foreach {launch capture} {clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half} {
    set name [string map {clk_ ""} ${launch}_${capture}]_top
    add_class $name "$launch -> $capture, top" [list "$launch top $capture top"]
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    add_class core_half_lane$lane "clk_core -> clk_half_lane$lane, in u_lane$lane" [list "clk_core lane$lane clk_half_lane$lane lane$lane"]
    add_class half_core_lane$lane "clk_half_lane$lane -> clk_core, in u_lane$lane" [list "clk_half_lane$lane lane$lane clk_core lane$lane"]
  }
  # Every lane pin meets a register of its own clock at the top, in the lane's boundary module, so no path
  # joins a lane and the top in these four classes. They are searched like the others and must stay empty.
  set empty {core_half_across half_core_across half_qtr_across qtr_half_across}
  foreach {name label pattern} {
    core_half_across "clk_core -> clk_half, between lanes and top" {"clk_core L clk_half top" "clk_core top clk_half_L L"}
    half_core_across "clk_half -> clk_core, between lanes and top" {"clk_half_L L clk_core top" "clk_half top clk_core L"}
    half_qtr_across "clk_half_laneN -> clk_qtr, lanes to top" {"clk_half_L L clk_qtr top"}
    qtr_half_across "clk_qtr -> clk_half_laneN, top to lanes" {"clk_qtr top clk_half_L L"}
  } {
    set members {}
    for {set lane 0} {$lane < 8} {incr lane} {
      foreach member $pattern { lappend members [string map [list L lane$lane] $member] }
    }
    add_class $name $label $members
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    add_class half_half_lane${lane}_top "clk_half_lane$lane -> clk_half, u_lane$lane to top" [list "clk_half_lane$lane lane$lane clk_half top"]
    add_class half_half_top_lane$lane "clk_half -> clk_half_lane$lane, top to u_lane$lane" [list "clk_half top clk_half_lane$lane lane$lane"]
  }

  # one path group for each pair of family clocks
  set lane_clocks {}
  for {set lane 0} {$lane < 8} {incr lane} { lappend lane_clocks clk_half_lane$lane }
  set family [list clk_core clk_half clk_qtr {*}$lane_clocks]
  foreach launch $family {
    foreach capture $family {
      if {$launch eq $capture} continue
      group_path -name ${launch}_to_$capture -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }

  # the level of a register and the clocks at its clock pins
  proc register_clocks {object} {
    set cell [expr {[sta::object_type $object] eq "Pin" ? [get_cells -of_objects $object] : $object}]
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $pin]} {
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
      }
    }
    return [list [level [get_full_name $cell]] $clocks]
  }

  # latest rising arrival at the clock pin of the register or SRAM that holds pin, as the clock report
  # takes it, so that the skew between two crossing registers is the difference of their arrivals
  set arrivals {}
  proc clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::arrivals $name]} { return [dict get $::arrivals $name] }
    set clock_pins [lmap input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $input]} { set input } else continue
    }]
    if {[llength $clock_pins] != 1} { error "$::check: $name has [llength $clock_pins] clock pins" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $clock_pins 0] vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { error "$::check: no clock arrival at [get_full_name [lindex $clock_pins 0]]" }
    dict set ::arrivals $name [sta::time_sta_ui [$path arrival]]
    return [dict get $::arrivals $name]
  }
  set skews {}

  # paths
  # The worst path to each endpoint is taken in each group. A search frees the paths of the one before,
  # so the worst path of each class is reported before the next search.
  sta::set_report_path_format full
  sta::set_report_path_digits 1
  set found {}
  set other {}
  proc take_paths {paths} {
    global found other class_of
    set worst {}
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $start] < 0 || [string first / $end] < 0} {
        dict incr other "a port at either end"
        continue
      }
      # A scan flop's scan input keeps its checks with scan_en held low, but its path is only taken in
      # shift mode, which is timed on scan_clk.
      if {[regexp {/SI$} $end] && [string match SDF* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
        dict incr other "a scan input at the end"
        continue
      }
      set key "[get_name [get_property $path startpoint_clock]] [level $start] [get_name [get_property $path endpoint_clock]] [level $end]"
      if {![dict exists $class_of $key]} {
        dict incr other $key
        continue
      }
      set class [dict get $class_of $key]
      set side [dict get {max setup min hold} [$path min_max]]
      if {[string match half_half_* $class]} {
        set skew [expr {abs([clock_arrival [get_property $path startpoint]] - [clock_arrival [get_property $path endpoint]])}]
        if {![dict exists $::skews $class] || $skew > [dict get $::skews $class]} { dict set ::skews $class $skew }
      }
      set slack [get_property $path slack]
      dict set found $class $side ends $end 1
      if {![dict exists $worst $class,$side] || $slack < [lindex [dict get $worst $class,$side] 0]} {
        dict set worst $class,$side [list $slack $path]
      }
    }
    dict for {item entry} $worst {
      lassign [split $item ,] class side
      lassign $entry slack path
      if {[dict exists $found $class $side slack] && [dict get $found $class $side slack] <= $slack} continue
      sta::redirect_string_begin
      sta::report_path_end $path
      dict set found $class $side slack $slack
      dict set found $class $side report [sta::redirect_string_end]
    }
  }

  # One search over every group gives the worst path to each endpoint. A search that names its start
  # registers (-from) makes the timer search the flat design again for each call; on the routed top the
  # sixth of nine such searches, one for each level's clk_core registers, had not ended after five
  # minutes, and the report never ended in more than six hours. The search here names clocks alone.
  set groups {}
  foreach launch $family {
    foreach capture $family {
      if {$launch ne $capture} { lappend groups ${launch}_to_$capture }
    }
  }
  set paths [find_timing_paths -path_group $groups -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1]

  # clk_core launches at every level, so an endpoint that clk_core registers of two levels reach has a
  # path from each. The worst path shows one level. For each endpoint of a clk_core path, the registers
  # in its fan-in give the levels that reach it, and for an endpoint reached from more than one level,
  # the worst paths into it are enumerated until each level has its worst path, so that the endpoint
  # counts in the class of each level.
  set seen {}
  set core_ends {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set side [dict get {max setup min hold} [$path min_max]]
    set launch [get_name [get_property $path startpoint_clock]]
    dict set seen "[get_full_name $end] $side [level [get_full_name [get_property $path startpoint]]] $launch" 1
    if {$launch eq "clk_core"} { dict set core_ends [get_full_name $end] $end }
  }
  take_paths $paths
  set enumerate_depth 200
  set shared 0
  dict for {name end} $core_ends {
    set levels {}
    foreach start [get_fanin -to $end -startpoints_only -flat] {
      if {[sta::object_type $start] ne "Pin"} continue
      lassign [register_clocks [get_cells -of_objects $start]] start_level start_clocks
      if {"clk_core" in $start_clocks} { dict set levels $start_level 1 }
    }
    if {[dict size $levels] < 2} continue
    incr shared
    set best {}
    set extra {}
    foreach path [find_timing_paths -to $end -path_delay min_max -group_path_count $enumerate_depth \
                    -endpoint_path_count $enumerate_depth] {
      if {[get_name [get_property $path startpoint_clock]] ne "clk_core"} continue
      set side [dict get {max setup min hold} [$path min_max]]
      set start_level [level [get_full_name [get_property $path startpoint]]]
      if {[dict exists $seen "$name $side $start_level clk_core"]} continue
      set slack [get_property $path slack]
      if {![dict exists $best "$side $start_level"] || $slack < [lindex [dict get $best "$side $start_level"] 0]} {
        dict set best "$side $start_level" [list $slack $path]
      }
    }
    foreach start_level [dict keys $levels] {
      foreach side {setup hold} {
        if {[dict exists $seen "$name $side $start_level clk_core"]} continue
        if {![dict exists $best "$side $start_level"]} {
          fail "$name: clk_core registers of $start_level reach it, and none of its $enumerate_depth worst $side paths starts there"
        }
        lappend extra [lindex [dict get $best "$side $start_level"] 1]
      }
    }
    take_paths $extra
    set extra {}
  }
  puts "crossing_report: [dict size $core_ends] endpoints of clk_core paths, $shared of them reached from two levels or more"

  # worst path of each class
  # Every line of the report must be known, so that a launch or capture edge is never misread.
  set decimal {-?[0-9]+(?:\.[0-9]+)?}
  set known [list {^$} {^-+$} {^Delay\s+Time\s+Description$} {^(Startpoint|Endpoint|Path Group|Path Type): } \
               "^$decimal\\s+$decimal\\s+(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time)$" \
               "^($decimal\\s+)?$decimal\\s+\[v^\] \\S+ \\(\\S+\\)$" "^$decimal\\s+data required time$" \
               "^$decimal\\s+slack \\((MET|VIOLATED)\\)$"]
  proc read_path {text} {
    global decimal known
    set half launch
    set edges {}
    set previous ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[regexp "^$decimal\\s+($decimal)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> time clock]} {
        dict set edges $half clock $clock
        dict set edges $half edge $time
        dict set edges $half arrival $time
      } elseif {[regexp "^$decimal\\s+($decimal)\\s+clock network delay \\((ideal|propagated)\\)$" $line -> time]} {
        dict set edges $half arrival $time
      } elseif {[regexp "^$decimal\\s+data arrival time$" $line]} {
        set half capture
      } elseif {[regexp {^(Startpoint|Endpoint): } $previous] && [regexp {^\(.*\)$} $line]} {
        # a long register name pushes its type onto a line of its own
      } elseif {![llength [lmap pattern $known { if {[regexp $pattern $line]} { set pattern } else continue }]]} {
        fail "unparsed report line: $line"
      }
      set previous $line
    }
    foreach half {launch capture} {
      if {![dict exists $edges $half edge]} { fail "no $half clock edge in the report:\n$text" }
    }
    return $edges
  }

  # exceptions that can act on a class
  # An exception acts on a class unless its -from or -to side names other clocks or registers. Ports are
  # never the end of a class. A -through list is not followed, so such an exception is listed whenever
  # its ends allow it.
  proc side_allows {objects clock level} {
    if {![llength $objects]} { return 1 }
    foreach object $objects {
      switch [sta::object_type $object] {
        Clock {
          if {[get_name $object] eq $clock} { return 1 }
        }
        Pin - Instance {
          lassign [register_clocks $object] register_level register_clocks
          if {$register_level eq $level && $clock in $register_clocks} { return 1 }
        }
      }
    }
    return 0
  }
  # A clock left out of a single group is in a group of its own.
  proc group_index {groups clock} {
    set index [lsearch -exact [lmap group $groups {expr {$clock in $group}}] 1]
    if {$index < 0 && [llength $groups] == 1} { return 1 }
    return $index
  }
  proc acts_on {exception member} {
    lassign $member launch start capture end
    if {[dict get $exception command] eq "set_clock_groups"} {
      set apart [list [group_index [dict get $exception groups] $launch] [group_index [dict get $exception groups] $capture]]
      return [expr {-1 ni $apart && [lindex $apart 0] != [lindex $apart 1]}]
    }
    return [expr {[side_allows [dict get $exception from] $launch $start] && [side_allows [dict get $exception to] $capture $end]}]
  }
  proc acting_exceptions {class} {
    set acting {}
    set number 0
    foreach exception $::exceptions {
      incr number
      dict for {member name} $::class_of {
        if {$name eq $class && [acts_on $exception $member]} {
          lappend acting E$number
          break
        }
      }
    }
    return $acting
  }

  # tables
  set failures {}
  set crossed {}
  set violated 0
  puts "\nPath exceptions in the constraints"
  set listed 0
  foreach exception $exceptions {
    puts [format "  E%-3d %s: %s" [incr listed] [dict get $exception place] [dict get $exception text]]
  }
  if {!$listed} { puts "  none" }

  puts "\nClasses at the $corner corner (slack in ps, endpoints with a setup and with a hold check)"
  puts [format "%-22s %-48s %8s %8s %9s %9s  %s" class paths setup hold "setup" "hold" exceptions]
  puts [format "%-22s %-48s %8s %8s %9s %9s  %s" "" "" ends ends slack slack ""]
  set worst_setup {}
  set worst_hold {}
  dict for {class label} $classes {
    set counts {}
    set slacks {}
    foreach side {setup hold} {
      if {[dict exists $found $class $side ends]} {
        lappend counts [dict size [dict get $found $class $side ends]]
        lappend slacks [format %.1f [dict get $found $class $side slack]]
      } else {
        lappend counts 0
        lappend slacks -
      }
    }
    set acting [acting_exceptions $class]
    dict set found $class exceptions $acting
    puts [format "%-22s %-48s %8d %8d %9s %9s  %s" $class $label {*}$counts {*}$slacks [expr {[llength $acting] ? [join $acting ,] : "none"}]]
    if {$class in $empty} {
      if {[lindex $counts 0] + [lindex $counts 1]} { lappend crossed $class }
      continue
    }
    if {[lindex $counts 0] + [lindex $counts 1] == 0} {
      lappend failures $class
      continue
    }
    puts "FIGURE crossing_${corner}_${class}_endpoints [lindex $counts 0]"
    foreach side {setup hold} slack $slacks {
      if {$slack eq "-"} continue
      puts "FIGURE crossing_${corner}_${class}_${side}_ps $slack"
      if {$slack < 0} { incr violated }
      if {$side eq "setup"} { lappend worst_setup $slack } else { lappend worst_hold $slack }
    }
  }

  puts "Classes that the boundary registers keep empty: [join $empty {, }]"

  puts "\nEdges of the worst path of each class (ps; arrival is the edge plus the clock network delay)"
  puts [format "%-22s %-6s %-15s %8s %8s   %-15s %8s %8s" class check "launch clock" edge arrival "capture clock" edge arrival]
  dict for {class label} $classes {
    foreach side {setup hold} {
      if {![dict exists $found $class $side report]} continue
      set edges [read_path [dict get $found $class $side report]]
      dict set found $class $side edges $edges
      puts [format "%-22s %-6s %-15s %8s %8s   %-15s %8s %8s" $class $side \
              [dict get $edges launch clock] [dict get $edges launch edge] [dict get $edges launch arrival] \
              [dict get $edges capture clock] [dict get $edges capture edge] [dict get $edges capture arrival]]
    }
  }

  # crossing-register skew of each lane
  # Over every path of the four classes between a lane's clk_half and the top's, the largest difference
  # between the latest clock arrivals at its two registers (the top's register, the lane's register or
  # the SRAM that the lane writes). Budget 100 ps (Icterine-SOA specification, section Clock insertion
  # and skew).
  puts "\nCrossing-register skew between the top's clk_half and each lane's (ps, over every path of the class)"
  puts [format "%-8s %12s %12s" lane "lane to top" "top to lane"]
  set skewed {}
  for {set lane 0} {$lane < 8} {incr lane} {
    # a class without paths has no skew, and fails the report below
    set row [lmap class [list half_half_lane${lane}_top half_half_top_lane$lane] {
      expr {[dict exists $skews $class] ? [format %.1f [dict get $skews $class]] : "-"}
    }]
    puts [format "%-8s %12s %12s" lane$lane {*}$row]
    set values [lsearch -all -inline -not -exact $row -]
    if {![llength $values]} continue
    set worst [tcl::mathfunc::max {*}$values]
    puts [format "FIGURE crossing_${corner}_lane${lane}_register_skew_ps %.1f" $worst]
    if {$worst > 100} { lappend skewed lane$lane }
  }

  if {[dict size $other]} {
    puts "\nPaths between family clocks outside every class, one for each check and endpoint"
    puts "(launch clock, level, capture clock and level, or the reason the path is left out)"
    dict for {key count} $other { puts "  $key: $count" }
  }

  puts "\nWorst paths"
  dict for {class label} $classes {
    foreach side {setup hold} {
      if {![dict exists $found $class $side report]} continue
      puts "\n$class $side: $label"
      puts [dict get $found $class $side report]
    }
  }

  if {[llength $worst_setup]} { puts "FIGURE crossing_${corner}_setup_ps [tcl::mathfunc::min {*}$worst_setup]" }
  if {[llength $worst_hold]} { puts "FIGURE crossing_${corner}_hold_ps [tcl::mathfunc::min {*}$worst_hold]" }
  if {[llength $failures]} { fail "no paths in [join $failures {, }]" }
  if {[llength $skewed]} { fail "crossing-register skew over 100 ps in [join $skewed {, }]" }
  if {[llength $crossed]} { fail "paths between a lane and the top outside the boundary registers, in [join $crossed {, }]" }
} on error {message} {
  fail [regsub "^$check: " $message ""]
}

set kind [expr {$development ? "ideal clocks, development run" : "propagated clocks on sign-off's parasitics"}]
puts "PASS crossing_report $corner: [expr {[dict size $classes] - [llength $empty]}] classes with paths and [llength $empty] empty as they must be, $kind, $violated slacks below zero (judged by flat_timing.tcl)"
