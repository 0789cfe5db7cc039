# Cell area above a density in 10 um tiles, for the run records; not part of the flow and judges nothing.
# usage: DESIGN=<database after global placement> DENSITY=0.65 \
#          openroad -no_splash -exit runs/probes/tile_overflow.tcl
# Each standard cell other than taps, fillers and decaps counts in the tile that holds its centre. A
# tile's free area is its area less what the macros cover, and the cell area above DENSITY times the
# free area is summed over the die. The 25 tiles with the most are listed.
set design $::env(DESIGN)
if {![file readable $design] || ![file size $design]} { error "tile_overflow: no database $design" }
set density $::env(DENSITY)
read_db $design
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 10.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc overlap {a0 a1 b0 b1} { return [expr {max(0, min($a1, $b1) - max($a0, $b0))}] }

set cells {}
set total 0.0
set inside 0
set inside_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$box getDX] * [$box getDY] / 1e6}]
  set total [expr {$total + $area}]
  set key [expr {$cx / $tile}],[expr {$cy / $tile}]
  dict set cells $key [expr {([dict exists $cells $key] ? [dict get $cells $key] : 0.0) + $area}]
  foreach macro $macros {
    if {$cx > [$macro xMin] && $cx < [$macro xMax] && $cy > [$macro yMin] && $cy < [$macro yMax]} {
      incr inside
      set inside_area [expr {$inside_area + $area}]
      break
    }
  }
}
puts [format "tile_overflow: %.1f um2 of cells, %d cells (%.1f um2) with their centre inside a macro" \
  $total $inside $inside_area]

set excess 0.0
set over {}
dict for {key area} $cells {
  lassign [split $key ,] tx ty
  set x0 [expr {$tx * $tile}]
  set y0 [expr {$ty * $tile}]
  set blocked 0.0
  foreach macro $macros {
    set blocked [expr {$blocked + [overlap $x0 [expr {$x0 + $tile}] [$macro xMin] [$macro xMax]] * \
      double([overlap $y0 [expr {$y0 + $tile}] [$macro yMin] [$macro yMax]])}]
  }
  set free [expr {(double($tile) * $tile - $blocked) / 1e6}]
  set above [expr {$area - $density * $free}]
  if {$above > 0} {
    set excess [expr {$excess + $above}]
    lappend over [list [expr {$tx * 10}] [expr {$ty * 10}] $area $free $above]
  }
}
puts [format "tile_overflow: %.1f um2 above %.2f of the free area, in %d tiles" $excess $density [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 4 $over] 0 24] {
  lassign $entry x y area free above
  puts [format "tile_overflow: tile at x %d y %d um, %.1f um2 of cells, %.1f um2 free, %.1f um2 above" \
    $x $y $area $free $above]
}
