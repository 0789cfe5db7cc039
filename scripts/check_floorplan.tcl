# usage: LEVEL=soa_lane DESIGN=build/flow/soa_lane/place.odb openroad -exit scripts/check_floorplan.tcl
# DESIGN may also be a DEF. The script exits 1 on any violation. A DEF of the placed lane with one pin
# moved to the north edge fails the pin side check (make lane-check-bad).
set level $::env(LEVEL)
set design $::env(DESIGN)
source flow/levels.tcl
set targets [dict get $levels $level]
set platform_dir /opt/orfs/flow/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

# design
if {[file extension $design] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  if {$level eq "icterine_soa"} {
    foreach ram {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} { read_lef $platform_dir/lef/$ram.lef }
    read_lef [file dirname [file dirname $design]]/soa_lane/soa_lane.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { return [ord::dbu_to_microns $value] }

# utilization
# Core utilization counts every standard cell but taps against the core less macros and their halos. The
# floorplan sizes the core for the target, and repair at placement may add up to utilization_over.
if {[dict exists $targets utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$cell_area / $core_area}]
  set target [dict get $targets utilization]
  set over [dict get $targets utilization_over]
  set message [format "utilization %.2f%% (target %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * ($target + $over)}]]
  if {$utilization < $target || $utilization > $target + $over} { fail $message } else { pass $message }
}

# placement inside the core
set core [$block getCoreArea]
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$unplaced || $outside} { fail "$unplaced cells unplaced, $outside outside the core" } else { pass "every cell placed inside the core" }

# pin sides
proc pin_edge {bterm die} {
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} { lappend edges bottom }
      if {[$box yMax] == [$die yMax]} { lappend edges top }
      if {[$box xMin] == [$die xMin]} { lappend edges left }
      if {[$box xMax] == [$die xMax]} { lappend edges right }
    }
  }
  return [lsort -unique $edges]
}

set die [$block getDieArea]
set edges [dict get $targets pin_edge]
if {[llength $edges] == 1} { set edges [list * $edges] }
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern expected} $edges {
    if {[string match $pattern $name]} break
  }
  if {[pin_edge $bterm $die] ne $expected} { lappend wrong "$name ([pin_edge $bterm $die], not $expected)" }
}
if {[llength $wrong]} {
  fail "[llength $wrong] pins on the wrong edge: [lrange $wrong 0 9]"
} else {
  pass "every signal pin on its edge ($edges)"
}

# macros
# Lanes 0 to 3 are R0 and 4 to 7 MX. SB banks are MY and CB banks and TBL R0, in back-to-back pairs.
if {$level eq "icterine_soa"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    switch -regexp -matchvar match -- $name {
      {^u_lane([0-3])$} { set expected R0 }
      {^u_lane([4-7])$} { set expected MX }
      {^u_sb[0-7]/} { set expected MY }
      {^u_(cb[0-9]|tbl)/} { set expected R0 }
      default { set expected "" }
    }
    if {$expected eq ""} { fail "unexpected macro $name"; continue }
    if {$orient ne $expected} { fail "$name is $orient, not $expected" }
    if {![$inst isFixed]} { fail "$name is not fixed" }
  }
  pass "[llength $macros] macros checked for orientation"

  # lane channels
  set boxes {}
  foreach inst $macros {
    if {[string match u_lane* [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  set widest 0.0
  foreach a $boxes {
    set nearest ""
    foreach b $boxes {
      if {$a eq $b || [$b yMin] != [$a yMin] || [$b xMin] <= [$a xMax]} continue
      set space [um [expr {[$b xMin] - [$a xMax]}]]
      if {$nearest eq "" || $space < $nearest} { set nearest $space }
    }
    if {$nearest ne ""} { set widest [expr {max($widest, $nearest)}] }
  }
  set limit [dict get $targets lane_channel]
  if {$widest > $limit} { fail "lane channel of $widest um, limit $limit" } else { pass "lane channels at most $widest um" }

  # keep-outs
  # No standard cell lies over a lane, in a lane channel or within a macro's halo.
  lassign [dict get $targets halo] halo_x halo_y
  set keep_outs {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x [ord::microns_to_dbu $halo_x]
    set y [ord::microns_to_dbu $halo_y]
    lappend keep_outs [list [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  foreach a $boxes {
    foreach b $boxes {
      if {[$b yMin] == [$a yMin] && [$b xMin] > [$a xMax] && [um [expr {[$b xMin] - [$a xMax]}]] <= $limit} {
        lappend keep_outs [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr intruders; break }
    }
  }
  if {$intruders} { fail "$intruders cells in macro halos or lane channels" } else { pass "macro halos and lane channels hold no cells" }
}

# routing layers
set max_level [[$tech findLayer [dict get $targets max_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $targets supply_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $max_level}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $max_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend high "[$net getName] on [$layer getName]" }
    }
  }
}
set high [lsort -unique $high]
if {[llength $high]} {
  fail "shapes above the layer limits: [lrange $high 0 9]"
} else {
  pass "pins and grid within [dict get $targets max_layer] (supply [dict get $targets supply_layer])"
}

# scan
# The reset synchronisers' flops have an asynchronous reset, and no ASAP7 scan flop has one, so they stay
# out of the chains, as do the divider registers.
set plain {}
set flops 0
set asynchronous 0
set lockups 0
set exempt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr flops; continue }
  set listed 0
  foreach pattern [dict get $targets scan_exempt] {
    if {[string match $pattern [$inst getName]]} { set listed 1 }
  }
  if {$listed && [string match DFFHQN* $name]} { incr exempt; continue }
  # the chains' own lockup latches
  if {[string match DLL* $name] && [string match scan_lockup_* [$inst getName]]} { incr lockups; continue }
  if {[string match DFFASRHQN* $name]} { incr asynchronous; continue }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} { lappend plain "[$inst getName] ($name)" }
}
if {$asynchronous} { puts "note: $asynchronous reset synchroniser flops without scan" }
if {$exempt} { puts "note: $exempt divider flops without scan" }
if {$lockups} { puts "note: $lockups scan lockup latches" }
if {[llength $plain]} { fail "[llength $plain] flops without scan: [lrange $plain 0 4]" } else { pass "$flops scan flops, none without scan" }

# A lane's scan outputs end chains that the lane's own check holds.
set chains 0
set lane_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver ""
  while {$net ne "NULL"} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL"} break
    set driver [[$source getMaster] getName]
    if {[[$source getMaster] isBlock]} break
    if {![regexp {^(BUF|HB)} $driver]} break
    set net [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  if {$level eq "icterine_soa" && $driver eq "soa_lane"} {
    incr lane_chains
  } elseif {![string match SDFH* $driver]} {
    fail "[$bterm getName] is driven by '$driver', not a scan flop"
  } else {
    incr chains
  }
}
pass "$chains scan outputs driven by chains, $lane_chains by lanes' chains"

if {$failures} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: clean"
