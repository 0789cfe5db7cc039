# Cell census of a routing hotspot, for the run records; not part of the flow and judges nothing.
# usage: DESIGN=build/flow/icterine_soa/route_start.odb BOX="390 230 420 290" \
#          openroad -no_splash -exit runs/probes/route_hotspot.tcl
# Prints the standard cells whose centre lies in the box (um), by top-level instance, with hold cells
# (HB*) and taps, fillers and decaps apart, and the share of row area that cells other than taps,
# fillers and decaps fill in each 10 um tile from 10 um around the box.
set design $::env(DESIGN)
if {![file readable $design] || ![file size $design]} { error "route_hotspot: no database $design" }
if {[llength $::env(BOX)] != 4} { error "route_hotspot: BOX must be four numbers in um" }
read_db $design
set block [ord::get_db_block]
lassign [lmap value $::env(BOX) { ord::microns_to_dbu $value }] x0 y0 x1 y1
set tile [ord::microns_to_dbu 10.0]

set kinds {}
set areas {}
set filled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set physical [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
  if {!$physical} { dict incr filled [expr {$cx / $tile}],[expr {$cy / $tile}] [expr {[$box getDX] * [$box getDY]}] }
  if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
  if {$physical} {
    set kind "taps, fillers and decaps"
  } elseif {[string match HB* [$master getName]]} {
    set kind "hold cells"
  } elseif {[regexp {^([^/]+)/} [$inst getName] all top]} {
    set kind $top
  } else {
    set kind "top-level cells"
  }
  dict incr kinds $kind
  dict incr areas $kind [expr {[$box getDX] * [$box getDY]}]
}
dict for {kind count} $kinds {
  puts [format "route_hotspot: %-26s %6d cells %8.1f um2" $kind $count [expr {[dict get $areas $kind] / 1e6}]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ty [expr {([$box yMin] + [$box yMax]) / 2 / $tile}]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= ([$box xMax] - 1) / $tile} {incr tx} {
    set left [expr {max([$box xMin], $tx * $tile)}]
    set right [expr {min([$box xMax], ($tx + 1) * $tile)}]
    dict incr rows $tx,$ty [expr {($right - $left) * [$box dy]}]
  }
}
puts "route_hotspot: fill of row area in 10 um tiles (%), north at the top, '-' where a tile has no rows"
for {set ty [expr {$y1 / $tile + 1}]} {$ty >= $y0 / $tile - 1} {incr ty -1} {
  set line [format "%5d um:" [expr {$ty * 10}]]
  for {set tx [expr {$x0 / $tile - 1}]} {$tx <= $x1 / $tile + 1} {incr tx} {
    if {[dict exists $rows $tx,$ty] && [dict get $rows $tx,$ty] > 0} {
      set used [expr {[dict exists $filled $tx,$ty] ? [dict get $filled $tx,$ty] : 0}]
      append line [format " %4.0f" [expr {100.0 * $used / [dict get $rows $tx,$ty]}]]
    } else {
      append line "    -"
    }
  }
  puts $line
}
puts [format "route_hotspot: columns from x = %d um" [expr {($x0 / $tile - 1) * 10}]]
