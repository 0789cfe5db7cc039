source flow/setup.tcl
source flow/report.tcl
source flow/parasitics.tcl
source flow/route_access.tcl

# Post-route ECO with new cells, the top only, one corner a session, in four passes. In the first
# (eco_route), the slow and typical sessions list the drivers to upsize for signal slew at SS and
# clock-pin slew at TT, and the fast session upsizes them, puts kit delay cells on the functional hold
# endpoints that no Vt swap of eco.tcl can reach (lane outputs wired straight into SRAM write ports and
# boundary registers), legalizes the changed cells alone, routes the changed nets again and extracts.
# The second (eco_patch) runs on the Vt swaps that follow and puts delay cells on the shift-mode hold
# endpoints. The third (eco_slew) puts repeaters on the nets still near the slew limit and gives clock
# pins over their limit a leaf buffer nearer to them.
# The fourth (eco_last) repairs hold at FF in both modes after the third and puts the largest buffer on
# the wires still over the slew limit. A slow session reports on each pass's extraction.
set stage $::env(STAGE)
set pass eco_route
foreach name {eco_patch eco_slew eco_last} {
  if {[string match $name* $stage]} { set pass $name }
}
set db [ord::get_db]
set block_start [clock seconds]
proc step {label} {
  global block_start stage
  puts [format "%s: %s at %d s" $stage $label [expr {[clock seconds] - $block_start}]]
}

if {$stage eq "${pass}_report"} {
  read_db $build_dir/$pass.odb
  design_ready
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_signoff_parasitics $build_dir/$pass.spef
  timing_report ${pass}_report
  report_check_types -max_slew -max_capacitance -violators > $build_dir/${pass}_report.slew.rpt
  exit
}

# The patch pass starts from the Vt swaps after the first pass, whose wires are those of eco_route.
read_db $build_dir/[dict get {eco_route eco eco_patch eco_final eco_slew eco_patch eco_last eco_slew} $pass].odb
design_ready
set block [ord::get_db_block]
set ::clock_tree_built 1
set mode [expr {$stage in {eco_patch_shift eco_last_shift} ? "shift" : "func"}]
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_signoff_parasitics $build_dir/[dict get {eco_route route eco_patch eco_route eco_slew eco_patch eco_last eco_slew} $pass].spef
step loaded

# hold endpoints at FF in shift mode, for the patch pass
# Sign-off times the held inputs into the scan flops' D pins in shift mode, which the case on scan_en
# hides here, so the case is lifted as in grt_hold.tcl. Paths that start at scan_en or test_mode are
# left out, because sign-off holds both constant. On the first pass of the 3ba71ef route, the mean
# scan_clk arrival that the shift constraints refer the inputs to moved, and seven inputs into u_writer
# missed hold by up to 6.0 ps at FF.
set hold_margin 8.0
if {$stage in {eco_patch_shift eco_last_shift}} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
  set out [open $build_dir/${pass}_shift.hold w]
  set kept 0
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} continue
    puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    incr kept
  }
  close $out
  puts "eco_route: $kept hold endpoints under $hold_margin ps in shift mode"
  exit
}

# a larger drive of the same cell
# The same function, pins and Vt flavour, the smallest area above the cell's own, and none of the
# flow's dont-use cells.
proc larger_master {inst} {
  global db
  set master [$inst getMaster]
  if {![regexp {^(.*)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} [$master getName] all base drive dummy flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best NULL
  set best_area 0
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${base}x(p?\[0-9\]+(p\[0-9\]+)?f?)_ASAP7_75t_${flavour}\$" $name]} continue
      if {[string match *xp* $name] || [string match *x1p* $name]} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area <= $area} continue
      if {$best eq "NULL" || $other_area < $best_area} {
        set best $other
        set best_area $other_area
      }
    }
  }
  return $best
}

proc driver_of {pin_name} {
  global block
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return NULL }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return NULL }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell ne ""} { return [sta::sta_to_db_inst $cell] }
  }
  return NULL
}

# pins above a share of the 0.32 ns slew limit
proc pins_over_slew {share} {
  set_max_transition [expr {0.32 * $share * 1000.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return $pins
}

proc write_upsizes {file drivers} {
  set out [open $file w]
  foreach inst $drivers {
    set larger [larger_master $inst]
    if {$larger eq "NULL"} {
      puts "eco_route: no larger drive for [$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    puts $out "[$inst getName] [$larger getName]"
  }
  close $out
}

# signal slew at SS
# Drivers of every pin above 95% of the limit are listed, so that the route's small changes keep them
# under it.
if {$stage eq "eco_route_slew"} {
  set drivers {}
  foreach pin [pins_over_slew 0.95] {
    set inst [driver_of $pin]
    if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
  }
  puts "eco_route: [llength $drivers] drivers of pins over 95% of the slew limit at SS"
  write_upsizes $build_dir/eco_route_slew.upsize $drivers
  exit
}

# clock-pin slew at TT
# Sign-off limits the slew at register clock pins to 60 ps at TT. Drivers of clock pins over 54 ps are
# listed.
if {$stage eq "eco_route_clock"} {
  set clock_limit 54.0
  set drivers {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_limit} continue
    incr over
    set inst [driver_of [get_full_name $pin]]
    if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    puts "eco_route: clock pin [get_full_name $pin] at $slew ps"
  }
  puts "eco_route: $over clock pins over $clock_limit ps at TT, [llength $drivers] drivers"
  write_upsizes $build_dir/eco_route_clock.upsize $drivers
  exit
}

# channel drivers at SS
# The fourth pass (eco_last) gives every buffer that drives a pin above 99% of the slew limit the kit's
# largest buffer. After the third pass the pins left over it lay on wires of about 175 um through the
# channel between lanes 1 and 2, where the legalizer had moved the third pass's repeaters to the
# channel's ends.
if {$stage eq "eco_last_slew"} {
  set out [open $build_dir/eco_last_slew.upsize w]
  set drivers {}
  foreach pin [pins_over_slew 0.99] {
    set inst [driver_of $pin]
    if {$inst eq "NULL" || [lsearch -exact $drivers $inst] >= 0} continue
    lappend drivers $inst
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9f]+_ASAP7_75t_(SL|L|R)$} $master all flavour]} {
      puts "eco_route: [$inst getName] ($master) at $pin left alone, not a buffer"
      continue
    }
    puts "eco_route: [$inst getName] ($master) at $pin, [get_property [get_pins $pin] slew_max] ps"
    puts $out "[$inst getName] BUFx24_ASAP7_75t_$flavour"
  }
  close $out
  exit
}

# nets for repeaters, at SS
# The third pass (eco_slew) takes the nets whose pins stay above 99% of the slew limit, most of them
# long wires from a driver of the largest size, a hold cell or a cell in a crowded tile. At 95% the list
# held 131 nets and at 97% 70, most of them 40 um hold-cell nets into the SB banks beside the crossbar
# hotspot, whose sign-off slew is under the limit.
if {$stage eq "eco_slew_list"} {
  set nets {}
  foreach pin [pins_over_slew 0.99] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[$net getSigType] eq "CLOCK" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    puts "eco_route: [$net getName] at $pin, [get_property [get_pins $pin] slew_max] ps"
  }
  set out [open $build_dir/eco_slew_list.nets w]
  foreach net $nets { puts $out [$net getName] }
  close $out
  puts "eco_route: [llength $nets] nets with pins over 99% of the slew limit at SS"
  exit
}

# clock pins for a second leaf buffer, at TT
if {$stage eq "eco_slew_clock"} {
  set clock_limit 54.0
  set out [open $build_dir/eco_slew_clock.pins w]
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_limit} continue
    incr over
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    puts $out "[$inst getName] [get_property $pin lib_pin_name]"
    puts "eco_route: clock pin [get_full_name $pin] at $slew ps"
  }
  close $out
  puts "eco_route: $over clock pins over $clock_limit ps at TT"
  exit
}

# remaining work of the fast session
# Fillers and decaps are taken out for the route, as in the route stage, and put back after it. A
# buffer ECO routed with them in place stopped on a pin without an access point (DRT-1231).
remove_fillers

global_route -start_incremental
step "incremental global route opened"

# cell area in 10 um tiles
set tile [ord::microns_to_dbu 10.0]
set filled {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
  dict incr filled $key [expr {[$box getDX] * [$box getDY]}]
}
proc tile_use {inst} {
  global tile filled
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $tile}],[expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
  if {![dict exists $filled $key]} { return 0.0 }
  return [expr {double([dict get $filled $key]) / ($tile * $tile)}]
}

# upsizes
# A driver in a tile over half full of cells keeps its size, because routing the changed nets there again
# takes the router dozens of iterations. The ECO of the 3ba71ef route that did so kept 1,938 markers
# after eight iterations, all but a few in the crossbar beside u_sb6.
set tile_limit 0.5
set changed {}
set rerouted {}
foreach list [dict get {eco_route {eco_route_slew.upsize eco_route_clock.upsize} eco_patch {} eco_slew {} eco_last eco_last_slew.upsize} $pass] {
  set source [open $build_dir/$list]
  foreach line [split [string trim [read $source]] \n] {
    if {$line eq ""} continue
    set name [string range $line 0 [expr {[string last " " $line] - 1}]]
    set master [lindex [split $line " "] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_route: no instance $name in $list" }
    if {[lsearch -exact $changed $inst] >= 0} continue
    if {$pass eq "eco_route" && [tile_use $inst] > $tile_limit} {
      puts "eco_route: $name kept, its tile [format %.0f [expr {100 * [tile_use $inst]}]]% full"
      continue
    }
    $inst swapMaster [$db findMaster $master]
    lappend changed $inst
  }
  close $source
}
puts "eco_route: [llength $changed] drivers upsized"

# hold endpoints at FF
# Each endpoint under the margin gets one delay cell beside its pin, the smallest whose FF delay (5 ps
# input slew, 0.36 fF load) covers the need, or two of them. This session does not time setup. On the
# route of 3ba71ef these endpoints had at least 550 ps of setup slack at SS, against at most 95 ps for an
# HB4 at SS, and the report session times setup at SS afterwards.
set delay_cells {
  HB1xp67_ASAP7_75t_R 11.5
  HB2xp67_ASAP7_75t_R 18.1
  HB3xp67_ASAP7_75t_R 25.5
  HB4xp67_ASAP7_75t_R 33.8
}
proc pick_chain {need} {
  global delay_cells
  foreach {cell delay} $delay_cells {
    if {$delay >= $need} { return [list $cell] }
  }
  foreach {cell delay} $delay_cells {
    if {2 * $delay >= $need} { return [list $cell $cell] }
  }
  return {}
}

# The first pass takes the functional endpoints, the patch pass those of shift mode and the last pass
# both. In the third pass, the leaf buffer of u_crossbar/bank_q[940] moved 65 um, and the scan path from
# that register into u_crossbar/bank_q[447]/SI fell to -5.2 ps at FF.
set worst {}
if {$pass in {eco_route eco_last}} {
  set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path $paths { dict set worst [get_full_name [get_property $path endpoint]] [get_property $path slack] }
}
if {$pass in {eco_patch eco_last}} {
  set source [open $build_dir/${pass}_shift.hold]
  foreach line [split [string trim [read $source]] \n] {
    if {$line eq ""} continue
    set name [string range $line 0 [expr {[string last " " $line] - 1}]]
    set slack [lindex [split $line " "] end]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
  }
  close $source
}
set targets {}
dict for {name slack} $worst {
  set slash [string last / $name]
  if {$slash < 0} {
    puts "eco_route: left alone, a port: $name"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco_route: no pin $name in the database" }
  lappend targets [list $iterm $slack]
}
puts "eco_route: [llength $targets] hold endpoints under $hold_margin ps"

# spots
# A buffer for a macro pin goes outside the macro edge nearest the pin, one for a cell pin on the cell.
set row_height [ord::microns_to_dbu 0.27]
set offset [ord::microns_to_dbu 1.0]
proc spot {iterm} {
  global row_height offset
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {![[$inst getMaster] isBlock]} { return [list [$box xMin] [$box yMin]] }
  set gaps [list [expr {$px - [$box xMin]}] left [expr {[$box xMax] - $px}] right \
              [expr {$py - [$box yMin]}] bottom [expr {[$box yMax] - $py}] top]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    left   { return [list [expr {[$box xMin] - 2 * $offset}] $py] }
    right  { return [list [expr {[$box xMax] + $offset}] $py] }
    bottom { return [list $px [expr {[$box yMin] - $offset - $row_height}]] }
    top    { return [list $px [expr {[$box yMax] + $offset}]] }
  }
}

proc fence_at {x y} {
  global block
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# insertion
# The old wire of each edited net is removed, because it ends on a pin that now belongs to another net,
# and the router takes the net as unrouted.
set count 0
set buffers {}
foreach target $targets {
  lassign $target iterm slack
  lassign [spot $iterm] x y
  set chain [pick_chain [expr {$hold_margin - $slack}]]
  if {![llength $chain]} {
    puts "eco_route: no chain covers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $slack ps"
    continue
  }
  set fence [fence_at $x $y]
  set net [$iterm getNet]
  lappend rerouted $net
  $iterm disconnect
  set input $net
  foreach cell $chain {
    set name [dict get {eco_route eco_hold eco_patch eco_patch_hold eco_slew eco_slew_hold eco_last eco_last_hold} $pass]_$count
    incr count
    set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
    if {$fence ne "NULL"} { $fence addInst $buffer }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend buffers $buffer
    set input $output
  }
  $iterm connect $input
}
puts "eco_route: $count delay cells on [llength $rerouted] nets"

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# repeaters
# Each listed net longer than 40 um gets a BUFx12f for the sinks in the far half of its span, placed at
# their centre, or halfway along the wire when one sink lies there.
if {$pass eq "eco_slew"} {
  set repeater [$db findMaster BUFx12f_ASAP7_75t_SL]
  set shortest [ord::microns_to_dbu 40.0]
  set source [open $build_dir/eco_slew_list.nets]
  set names [split [string trim [read $source]] \n]
  close $source
  set count 0
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name in the database" }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [center $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [center $bterm] }
    }
    if {$driver eq "" || ![llength $sinks]} {
      puts "eco_route: $name left alone, no driver or no sink"
      continue
    }
    set span 0
    foreach iterm $sinks { set span [expr {max($span, [distance $driver [center $iterm]])}] }
    if {$span < $shortest} {
      puts "eco_route: $name left alone, [format %.1f [ord::dbu_to_microns $span]] um"
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      set point [center $iterm]
      if {2 * [distance $driver $point] <= $span} continue
      lappend far $iterm
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    if {[llength $far] == 1} {
      set x [expr {($x + [lindex $driver 0]) / 2}]
      set y [expr {($y + [lindex $driver 1]) / 2}]
    }
    set buffer [odb::dbInst_create $block $repeater eco_slew_repeater_$count]
    set fence [fence_at $x $y]
    if {$fence ne "NULL"} { $fence addInst $buffer }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_slew_repeater_${count}_out]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend buffers $buffer
    lappend rerouted $net
    puts "eco_route: $name, [llength $far] of [llength $sinks] sinks behind eco_slew_repeater_$count, span [format %.1f [ord::dbu_to_microns $span]] um"
    incr count
  }
}

# second leaf buffers
# A clock pin over the limit at TT moves, with the sinks of its leaf that lie nearer to it than to the
# leaf buffer, to a copy of that buffer placed at their centre and driven from the same net. When that
# would take every sink, the leaf buffer moves to the centre of its sinks instead.
if {$pass eq "eco_slew"} {
  set source [open $build_dir/eco_slew_clock.pins]
  set lines [split [string trim [read $source]] \n]
  close $source
  set leaves {}
  foreach line $lines {
    if {$line eq ""} continue
    set name [string range $line 0 [expr {[string last " " $line] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_route: no instance $name in the database" }
    set iterm [$inst findITerm [lindex [split $line " "] end]]
    dict lappend leaves [$iterm getNet] $iterm
  }
  set count 0
  dict for {leaf pins} $leaves {
    set driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [[$driver getMaster] getMTerms]] != 4} {
      puts "eco_route: leaf [$leaf getName] left alone, not driven by a buffer"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      set point [center $iterm]
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set target [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set origin [center [$driver findITerm Y]]
    set moved {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set point [center $iterm]
      if {[distance $target $point] < [distance $origin $point]} { lappend moved $iterm }
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $moved] == [llength $sinks]} {
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        set point [center $iterm]
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $driver setPlacementStatus PLACED
      lappend buffers $driver
      lappend rerouted $leaf [[$driver findITerm A] getNet]
      puts "eco_route: leaf buffer [$driver getName] moved to the centre of its [llength $sinks] sinks"
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_slew_leaf_$count]
    lassign $target x y
    set fence [fence_at $x $y]
    if {$fence ne "NULL"} { $fence addInst $copy }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_slew_leaf_${count}_out]
    $output setSigType CLOCK
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $output
    lappend buffers $copy
    lappend rerouted $leaf $parent
    puts "eco_route: leaf [$leaf getName], [llength $moved] sinks to eco_slew_leaf_$count"
    incr count
  }
}

step "cells inserted"


# legalization of the new and upsized cells alone
# Every other placed cell is locked, so that no routed cell moves.
set moving {}
foreach inst [concat $changed $buffers] { dict set moving $inst 1 }
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
step legalized

# wires of the edited nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted $net] < 0} { lappend rerouted $net }
  }
}
# The ECO of the 3ba71ef route stopped on the scan enables of u_boundary5 and u_boundary6 registers
# (DRT-1231, flow/route_access.tcl), on nets it had not edited, so the boundary registers' scan-enable
# nets are routed again too. Each spans one boundary's register band.
set enables 0
foreach net [scan_enable_nets u_boundary*] {
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
    incr enables
  }
}
puts "eco_route: $enables scan-enable nets of the boundary registers to route again"
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_route: wires of [llength $rerouted] nets removed"

global_route -end_incremental
step "incremental global route closed"

# detailed route as in the route stage
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$max_layer -clock $clock_layers
foreach rule [$block getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} { $layer_rule setWidth [$layer getWidth] }
  }
}
route_with_access_retries eco_route detailed_route -output_drc $build_dir/$pass.drc.rpt \
  -drc_report_iter_step 5 -output_maze $build_dir/$pass.maze.log -verbose 1
check_antennas -report_file $build_dir/$pass.antenna.rpt
step routed

# fill
filler_placement [concat {*}[lmap vt {L R SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "eco_route: supply net $net is not connected" }
}
check_placement -verbose

stage_done $pass
write_verilog $build_dir/$pass.v
signoff_parasitics $build_dir/$pass.spef
timing_report $pass
step done
