# every logic cell of a placed database swapped to its SLVT twin, for floorplan_report's SLVT check
# usage: DESIGN=IN.odb OUT=OUT.odb openroad -exit tests/cases/all_slvt.tcl
read_db $::env(DESIGN)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_(R|L)$} $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_(R|L)$} $name _SL]]
  if {$twin ne "NULL"} { $inst swapMaster $twin; incr swapped }
}
puts "all_slvt: $swapped cells swapped to SLVT"
write_db $::env(OUT)
