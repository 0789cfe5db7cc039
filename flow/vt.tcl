# Vt recovery
# Synthesis and repair pick SLVT wherever it is fastest, and most of those cells have slack to spare. Each
# SLVT logic cell whose worst output slack exceeds the step is swapped for its LVT twin, which has the same
# footprint and pins, and a swap is undone where it leaves the cell under the margin. The steps run from
# the most slack down, so that cells on the same path are not all slowed at once. Clock tree cells stay SLVT.
proc slvt_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# logic cells and their SLVT share, fillers, taps and decaps aside
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *ASAP7_75t_* $name] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr logic
    if {[string match *_SL $name]} { incr slvt }
  }
  return [list $slvt $logic]
}

# SLVT cells that may still be added before the share reaches the level's slvt_max
proc slvt_room {} {
  lassign [slvt_share] slvt logic
  return [expr {int(floor([dict get $::levels $::level slvt_max] * $logic)) - $slvt}]
}

proc recover_vt {margin steps floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach step $steps {
    # slacks are read before any swap of the step, so that timing is updated once a step
    lassign [slvt_share] slvt logic
    set allowed [expr {$slvt - int(ceil($floor * $logic))}]
    if {$allowed <= 0} break
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match *_SL [$master getName]]} continue
      set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      if {[sta::is_clock [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]]} continue
      set slack [slvt_slack $inst]
      if {$slack eq "" || $slack < $step} continue
      set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
      if {$twin ne "NULL"} { lappend candidates [list $inst $master $twin $slack] }
    }
    # the cells with the most slack go first, down to the floor
    set chosen [lrange [lsort -real -decreasing -index 3 $candidates] 0 [expr {$allowed - 1}]]
    set swapped {}
    foreach item $chosen {
      lassign $item inst master twin
      $inst swapMaster $twin
      lappend swapped [list $inst $master]
    }
    # Slacks read between single swaps came back stale, so the timing is brought up to date before each
    # round of undoing, and a round undoes every swapped cell under the margin at once.
    set undone 0
    for {set round 0} {$round < 8} {incr round} {
      sta::worst_slack_cmd max
      set under {}
      set kept {}
      foreach item $swapped {
        set slack [slvt_slack [lindex $item 0]]
        if {$slack ne "" && $slack < $margin} { lappend under $item } else { lappend kept $item }
      }
      if {![llength $under]} break
      foreach item $under {
        lassign $item inst master
        $inst swapMaster $master
      }
      incr undone [llength $under]
      set swapped $kept
    }
    lassign [slvt_share] slvt logic
    puts [format "recover_vt: step %d ps, %d swapped to LVT, %d undone, worst slack %.1f ps, SLVT %d of %d logic cells (%.1f%%)" \
      $step [expr {[llength $swapped] + $undone}] $undone [expr {[sta::worst_slack_cmd max] * 1e12}] \
      $slvt $logic [expr {100.0 * $slvt / $logic}]]
  }
}
