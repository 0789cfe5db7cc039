# usage: DESIGN=build/flow/icterine_soa/floorplan.odb OUT=build/checks/pins.rst
#   [SDC=constraints/icterine_soa.func.sdc] openroad -no_splash -exit scripts/pin_table.tcl
set design $::env(DESIGN)
set out $::env(OUT)
set sdc constraints/icterine_soa.func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set platform_dir /opt/orfs/flow/platforms/asap7
suppress_message STA 1212

if {![file readable $design] || ![file size $design]} { error "pin_table: no database $design" }
if {![file readable $sdc]} { error "pin_table: no constraints $sdc" }
read_db $design
set block [ord::get_db_block]
if {[$block getName] ne "icterine_soa"} { error "pin_table: [$block getName] is not the top" }
proc um {value} { return [ord::dbu_to_microns $value] }

# libraries
foreach vt {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_2\[12\]*]
  }
}
foreach ram {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} {
  read_liberty $platform_dir/lib/NLDM/$ram.lib
}

# constraints as the timer holds them
# write_sdc gives every delay resolved to one line for each port, clock and min or max, so the loops and
# expressions of the source need no parsing here.
read_sdc $sdc
set resolved [file tempfile resolved_path .sdc]
close $resolved
write_sdc -no_timestamp -digits 1 $resolved_path
set source [open $resolved_path]
set text [string map [list "\\\n" " "] [read $source]]
close $source
file delete $resolved_path

proc ps {value} { return [regsub {\.0+$} [format %.1f $value] ""] }

set periods {}
set delays {}
set exceptions {}
set cases {}
foreach line [split $text "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock [ps $period]
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} $line -> kind value clock options port]} {
    set sides [expr {[string match *-min* $options] ? "min" : [string match *-max* $options] ? "max" : "min max"}]
    foreach side $sides { dict set delays $port clock $clock; dict set delays $port $side [ps $value] }
  } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\]\s+(\S+)} $line -> port value]} {
    dict lappend exceptions $port "max delay [ps $value] ps"
  } elseif {[regexp {^set_false_path -hold .*-from (.*)$} $line -> from]} {
    foreach port [regexp -all -inline {get_ports \{(\S+)\}} $from] {
      if {![string match get_ports* $port]} { dict lappend exceptions $port "no hold" }
    }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
    dict set cases $port $value
  }
}
if {![dict size $delays]} { error "pin_table: no port delays in $sdc" }

# pins
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} { error "pin_table: $name is not placed" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west; set along [um $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east; set along [um $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south; set along [um $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north; set along [um $x]
  } else {
    error "pin_table: $name at ([um $x], [um $y]) is on no edge"
  }
  set direction [string tolower [$bterm getIoType]]

  if {[dict exists $periods $name]} {
    set clock "$name root"
    set budget "period [dict get $periods $name] ps"
  } elseif {[dict exists $cases $name] && ![dict exists $delays $name]} {
    set clock static
    set budget "held at [dict get $cases $name]"
  } elseif {[dict exists $delays $name]} {
    set clock [dict get $delays $name clock]
    set low [expr {[dict exists $delays $name min] ? [dict get $delays $name min] : "-"}]
    set high [expr {[dict exists $delays $name max] ? [dict get $delays $name max] : "-"}]
    set budget [expr {$low eq $high ? "$low ps" : "$low to $high ps"}]
  } else {
    set clock none
    set budget "not constrained"
  }
  if {[dict exists $exceptions $name]} {
    append budget ", " [join [lsort -unique [dict get $exceptions $name]] ", "]
  }
  if {[dict exists $cases $name] && [dict exists $delays $name]} {
    append budget ", held at [dict get $cases $name]"
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  lappend rows [list $base $bit $direction $edge $layer $clock $budget $along]
}

# groups
# Bits of one port that share every column but the position form one row, with their span along the edge.
set groups {}
foreach row $rows {
  lassign $row base bit direction edge layer clock budget along
  set key [list $base $direction $edge $layer $clock $budget]
  if {![dict exists $groups $key]} { dict set groups $key [dict create bits {} low $along high $along] }
  set group [dict get $groups $key]
  if {$bit ne ""} { dict lappend group bits $bit }
  dict set group low [expr {min([dict get $group low], $along)}]
  dict set group high [expr {max([dict get $group high], $along)}]
  dict set groups $key $group
}

proc bit_ranges {bits} {
  set bits [lsort -integer $bits]
  set ranges {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if {$bit ne "" && $bit == $last + 1} { set last $bit; continue }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    set first $bit
    set last $bit
  }
  return [join [lreverse $ranges] ","]
}

set edge_order {west 0 north 1 east 2 south 3}
set ordered [lsort -command {apply {{a b} {
  global edge_order groups
  set by_edge [expr {[dict get $edge_order [lindex $a 2]] - [dict get $edge_order [lindex $b 2]]}]
  if {$by_edge} { return $by_edge }
  return [expr {[dict get $groups $a low] < [dict get $groups $b low] ? -1 : 1}]
}}} [dict keys $groups]]

set table [open $out w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table "   :widths: 26 6 7 6 14 11 30"
puts $table ""
foreach heading {port dir edge layer "span (um)" clock "external delay"} {
  puts $table "   [expr {$heading eq "port" ? "*" : " "}] - $heading"
}
set count 0
foreach key $ordered {
  lassign $key base direction edge layer clock budget
  set group [dict get $groups $key]
  set name "``$base``"
  if {[llength [dict get $group bits]]} {
    set name "``$base\[[bit_ranges [dict get $group bits]]\]``"
    incr count [llength [dict get $group bits]]
  } else {
    incr count
  }
  set span [format "%.2f" [dict get $group low]]
  if {[dict get $group high] != [dict get $group low]} {
    append span [format " to %.2f" [dict get $group high]]
  }
  puts $table "   * - $name"
  foreach value [list [string range $direction 0 end-3] $edge $layer $span $clock $budget] {
    puts $table "     - $value"
  }
}
close $table
if {$count != [llength $rows]} { error "pin_table: $count pins in the table, [llength $rows] in the design" }
puts "pin_table: [llength $rows] pins in [dict size $groups] rows"
