# usage: DESIGN=build/flow/soa_lane/final.odb openroad -no_splash -exit scripts/floorplan_report.tcl
# The level follows from the database: lane utilization at the lane, lane channels at the top, and the
# SLVT share at both.
set design $::env(DESIGN)

if {![file readable $design] || ![file size $design]} { error "floorplan_report: no database $design" }
read_db $design
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {soa_lane icterine_soa}} { error "floorplan_report: unknown level $level" }
source flow/levels.tcl
set targets [dict get $levels $level]
proc um {value} { return [ord::dbu_to_microns $value] }
set failures 0

# cell census
# The SLVT share is judged over the cells with logic function, taps, fillers and decaps left out, as the
# flow's Vt rounds count it. The share over every standard cell is printed beside it. Macros, the SRAMs
# and lanes at the top, are not the level's cells.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set is_slvt [string match *_SL $name]
  incr cells
  incr slvt $is_slvt
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    incr physical_slvt $is_slvt
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {!$cells} { error "floorplan_report: no standard cells in $design" }

set share [expr {100.0 * $slvt / $cells}]
set logic_share [expr {100.0 * ($slvt - $physical_slvt) / ($cells - $physical)}]
puts "floorplan_report: $cells cells, $slvt SLVT, $physical taps, fillers and decaps"
puts [format "FIGURE floorplan_${level}_slvt_pct %.2f" $share]
puts [format "FIGURE floorplan_${level}_slvt_logic_pct %.2f" $logic_share]
set slvt_max [expr {100.0 * [dict get $targets slvt_max]}]
if {$logic_share > $slvt_max} {
  puts [format "FAIL SLVT share of logic cells %.2f%% over %.0f%%" $logic_share $slvt_max]
  incr failures
}

# lane utilization
# Cell area, taps, fillers and decaps left out, over the whole core. The core is sized at floorplan for
# 62%, and repair and the tree only raise the figure, so a lower one means a core larger than planned.
if {$level eq "soa_lane"} {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "FIGURE floorplan_lane_utilization_pct %.2f" $utilization]
  set target [expr {100.0 * [dict get $targets utilization]}]
  if {$utilization < $target} {
    puts [format "FAIL lane utilization %.2f%% under the %.0f%% target" $utilization $target]
    incr failures
  }
}

# lane channels
# Lanes 0 to 3 form the north row and 4 to 7 the south row, each from west to east.
if {$level eq "icterine_soa"} {
  set widest 0.0
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set a [$block findInst u_lane$west]
      set b [$block findInst u_lane$east]
      if {$a eq "NULL" || $b eq "NULL"} { error "floorplan_report: u_lane$west or u_lane$east missing" }
      set left [$a getBBox]
      set right [$b getBBox]
      if {[$left yMin] != [$right yMin]} { error "floorplan_report: u_lane$west and u_lane$east are not in one row" }
      set width [um [expr {[$right xMin] - [$left xMax]}]]
      puts [format "FIGURE floorplan_channel_um_lane${west}_lane$east %.3f" $width]
      set widest [expr {max($widest, $width)}]
      if {$width < 0} {
        puts "FAIL u_lane$west and u_lane$east overlap"
        incr failures
      }
    }
  }
  puts [format "FIGURE floorplan_channel_max_um %.3f" $widest]
  set channel [dict get $targets lane_channel]
  if {$widest > $channel} {
    puts [format "FAIL lane channel of %.3f um over %.1f um" $widest $channel]
    incr failures
  }
}

if {$failures} {
  puts "FAIL floorplan_report $level: $failures targets missed"
  exit 1
}
puts "PASS floorplan_report $level: within the SLVT, utilization and channel targets"
