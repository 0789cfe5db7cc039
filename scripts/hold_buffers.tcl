# usage: DESIGN=build/flow/icterine_soa/final.odb openroad -no_splash -exit scripts/hold_buffers.tcl
set design $::env(DESIGN)

if {![file readable $design] || ![file size $design]} { error "hold_buffers: no database $design" }
read_db $design
set block [ord::get_db_block]
if {[$block getName] ne "icterine_soa"} { error "hold_buffers: [$block getName] is not the top" }

# hold buffers
# repair_timing -hold names each cell it inserts hold<N>, behind the name of the module it lands in
# (u_regblock/hold<N>). Only buffers and delay cells of that name count, since the register block's HOLD
# register has flops named hold[N]. The other repairs name theirs wire<N>, load_slew<N>, input<N> and
# output<N>.
set hold {}
set masters {}
set others 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|DLY)} $master]} {
    incr others
    continue
  }
  dict set hold $inst 1
  dict incr masters [regsub {_ASAP7_75t_} $master _]
}
if {$others} { puts "hold_buffers: $others cells named hold<N> are not buffers and are not counted" }
if {![dict size $hold]} { error "hold_buffers: no hold buffer in $design, so hold repair has not run or names its cells otherwise" }
puts "FIGURE hold_buffers_total [dict size $hold]"
dict for {master count} $masters { puts "hold_buffers: $count $master" }

# buffers at each SRAM input
# Each driven input may take up to five buffers, the most that its pin channel was sized for. A chain is
# followed from the pin back through hold buffers only.
set failures 0
set at_srams 0
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { dict set srams [$inst getName] $inst }
}
if {![dict size $srams]} { error "hold_buffers: no SRAM in $design" }
foreach name [lsort [dict keys $srams]] {
  set inst [dict get $srams $name]
  set inputs 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    incr inputs
    while {$driver ne "NULL" && [dict exists $hold [$driver getInst]]} {
      incr count
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
  }
  set name [string map {/u_ram ""} $name]
  puts "FIGURE hold_buffers_$name $count"
  incr at_srams $count
  if {$count > 5 * $inputs} {
    puts "FAIL $name has $count hold buffers on $inputs driven inputs, more than five each"
    incr failures
  }
}
puts "FIGURE hold_buffers_at_srams $at_srams"

if {$failures} {
  puts "FAIL hold_buffers: $failures SRAMs over five hold buffers an input"
  exit 1
}
puts "PASS hold_buffers: [dict size $hold] hold buffers, $at_srams at SRAM inputs, none over five an input"
