# instances beside a port
proc place_beside_pin {port pattern} {
  set block [ord::get_db_block]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  if {!$count} { error "place_beside_pin: nothing matches $pattern" }
  detailed_placement
  puts "place_beside_pin: $count instances beside $port"
}

# memory clock pins
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  if {![llength $detached]} { error "detach_memory_clocks: no memory" }
  puts "detach_memory_clocks: [llength $detached] clock pins"
  return $detached
}

# Each pin goes to the input of the nearest leaf buffer of its own clock's tree, so it is clocked one
# buffer ahead of the registers beside it.
proc attach_memory_clocks {detached} {
  foreach item $detached {
    lassign $item iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach buffer [tree_leaf_buffers $root] {
      lassign [[$buffer findITerm A] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "attach_memory_clocks: no tree below [$root getName]" }
    $iterm connect [[$best findITerm A] getNet]
    puts [format "attach_memory_clocks: %s on %s, %.1f um away" [[$iterm getInst] getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# buffers of a tree whose outputs drive registers
proc tree_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      set drives_register 0
      foreach load [$out getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} { set drives_register 1 }
      }
      if {$drives_register} { lappend leaves $inst }
      lappend nets $out
    }
  }
  return $leaves
}

# register clock latency by clock and corner
proc report_clock_latencies {stage} {
  global build_dir
  set out [open $build_dir/$stage.latency.rpt w]
  puts $out [format "%-10s %-6s %8s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)"]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-10s %-6s %8d %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
  close $out
  puts [exec cat $build_dir/$stage.latency.rpt]
}

# divider registers
# The registers that drive a clock mux's divided input are taken off the tree and clocked straight from its
# root net, so that the divided clock starts early and its tree can be balanced against the root's.
proc divider_flops {muxes} {
  set found {}
  foreach mux $muxes {
    set inst [[ord::get_db_block] findInst $mux]
    if {$inst eq "NULL"} { error "divider_flops: no $mux" }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # the flops have only QN, so the path to the mux may pass inverters and buffers
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver eq "NULL"} continue
      set flop [$driver getInst]
      if {[string match SDFH* [[$flop getMaster] getName]]} {
        set clock [$flop findITerm CLK]
        lappend found [list $clock [$clock getNet]]
      }
    }
  }
  if {![llength $found]} { error "divider_flops: no register drives $muxes" }
  return $found
}

proc detach {items} {
  foreach item $items { [lindex $item 0] disconnect }
}

proc reattach {items} {
  foreach item $items {
    lassign $item iterm net
    $iterm connect $net
  }
}

# lane clock trunk
# The lane clock pins get a tree of their own from the core root, so that they can be clocked ahead of
# the top's registers by the lane's own insertion delay.
proc lane_trunk {lanes} {
  set block [ord::get_db_block]
  set trunk [odb::dbNet_create $block lane_clock]
  set root ""
  foreach lane $lanes {
    set iterm [[$block findInst $lane] findITerm clk_core]
    set root [$iterm getNet]
    $iterm disconnect
    $iterm connect $trunk
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] lane_clock_root]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $trunk
  $buffer setLocation {*}[[[$root getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# tree balance
# Each group is a clock whose registers' mean latency is measured, or the lane trunk, whose latency is the
# lane pins' mean arrival plus the lane's own insertion delay. Groups ahead of the latest get buffers
# between their root net and the tree's first buffers.
proc group_latency {group corner} {
  global balance_latencies
  lassign $group name kind pins extra
  if {$kind eq "clock"} {
    set values {}
    dict for {pin corners} [dict get $balance_latencies $name] {
      if {[lsearch -exact $pins [sta::get_full_name $pin]] >= 0} continue
      lappend values [dict get $corners $corner]
    }
  } else {
    set values [lmap pin $pins {
      set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
      dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner
    }]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12 + $extra}]
}

proc delay_tree {name net sinks} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${name}_delay_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_delay_$index]
  set delayed [odb::dbNet_create $block ${name}_delay_${index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach sink $sinks {
    $sink disconnect
    $sink connect $delayed
  }
  $buffer setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $delayed
}

# groups: {name kind skip-or-pins extra root-net tree-sinks}
proc balance_trees {groups {corner slow} {tolerance 8.0}} {
  global balance_latencies
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set balance_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set latencies [lmap group $groups {group_latency $group $corner}]
    set target [tcl::mathfunc::max {*}$latencies]
    puts "balance_trees: round $round, [join [lmap group $groups latency $latencies {format "%s %.1f" [lindex $group 0] $latency}] {, }] ps"
    set moved 0
    set next {}
    foreach group $groups latency $latencies {
      lassign $group name kind pins extra net sinks
      if {$target - $latency > $tolerance} {
        set net [delay_tree $name $net $sinks]
        incr moved
      }
      lappend next [list $name $kind $pins $extra $net $sinks]
    }
    set groups $next
    if {!$moved} { return }
  }
  error "balance_trees: not balanced after 40 rounds"
}

# the first buffers of a tree on its root net
proc tree_roots {net {except {}}} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $except} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend roots $iterm }
  }
  if {![llength $roots]} { error "tree_roots: no buffer on [$net getName]" }
  return $roots
}

proc mux_net {mux} {
  return [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]
}

# the lane's mean clk_core latency at the slow corner, from its own report
proc lane_insertion {report} {
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^clk_core\s+slow\s+\d+\s+\S+\s+(\S+)} $text -> mean]} {
    error "lane_insertion: no clk_core slow line in $report"
  }
  return $mean
}
