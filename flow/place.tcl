source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

read_db $build_dir/pdn.odb
design_ready
read_sdc constraints/$level.func.sdc

# repair cell set
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# scan and clock gates
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DFFHQ* [[$inst getMaster] getName]]} continue
  set exempt 0
  foreach pattern [dict get $levels $level scan_exempt] {
    if {[string match $pattern [$inst getName]]} { set exempt 1 }
  }
  if {!$exempt} { incr plain }
}
if {$plain} { error "place: $plain flops without scan" }
set gates [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
puts "place: [llength [scan_flops]] scan flops, $gates clock gates"

# global placement
# At the lane, the cells on port nets get a site of room on each side, so that the wires from the pins
# find tracks between them above the pin band.
# Nets that fan out widely (scan_en, test_mode, the resets) are left out.
if {$level eq "soa_lane"} {
  set port_cells {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pins [get_pins -of_objects [get_nets [get_full_name $port]]]
    if {[llength $pins] <= 4} { lappend port_cells {*}[get_cells -of_objects $pins] }
  }
  set_placement_padding -instances $port_cells -left 1 -right 1
  puts "place: [llength $port_cells] port cells padded"
}

# boundary fences
# Each lane's boundary registers are fenced into the gap rows beside the lane pins that they serve, one
# box for each run of those pins along the edge. Left free, they spread over 340 um of the spine and the
# tree reached them last. A fence holds its module's cell area at half density and is as tall as that
# needs, from the lane's edge, so that the rows between it and the SRAM row take the repair and clock
# buffers, which join no group.
proc boundary_fence {lane module utilization} {
  set block [ord::get_db_block]
  set lane_inst [$block findInst $lane]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match $module/* [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {![llength $members]} { error "boundary_fence: no cells in $module" }

  set xs {}
  foreach iterm [$lane_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[string match $module/* [[$other getInst] getName]]} {
        lappend xs [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
        break
      }
    }
  }
  if {![llength $xs]} { error "boundary_fence: no pin of $lane reaches $module" }

  # runs of pins, split where the edge has 10 um without one
  set spans {}
  set xs [lsort -real $xs]
  set start [lindex $xs 0]
  set last $start
  foreach x [lrange $xs 1 end] {
    if {$x - $last > 10.0} {
      lappend spans [list $start $last]
      set start $x
    }
    set last $x
  }
  lappend spans [list $start $last]

  set box [$lane_inst getBBox]
  set lane_x0 [ord::dbu_to_microns [$box xMin]]
  set lane_x1 [ord::dbu_to_microns [$box xMax]]
  set width 0.0
  set spans [lmap span $spans {
    lassign $span x0 x1
    set x0 [expr {max($lane_x0, $x0 - 2.0)}]
    set x1 [expr {min($lane_x1, $x1 + 2.0)}]
    set width [expr {$width + $x1 - $x0}]
    list $x0 $x1
  }]
  set height [expr {ceil($area / $utilization / $width / 0.27) * 0.27}]
  # rows stop 0.54 um short of a lane, as cut_rows left them
  set halo 0.54
  if {[$lane_inst getOrient] eq "R0"} {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set y0 [expr {$y1 - $height}]
  } else {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    set y1 [expr {$y0 + $height}]
  }

  set region [odb::dbRegion_create $block ${module}_fence]
  $region setRegionType EXCLUSIVE
  foreach span $spans {
    lassign $span x0 x1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region ${module}_fence]
  foreach inst $members { $group addInst $inst }
  puts [format "boundary_fence: %s, %d cells of %.1f um2 in %s, %.2f um high" $module [llength $members] \
    $area [join [lmap span $spans {format "%.1f-%.1f" {*}$span}] " and "] $height]
}
if {$level eq "icterine_soa"} {
  for {set lane 0} {$lane < 8} {incr lane} {
    boundary_fence u_lane$lane u_boundary$lane 0.5
  }
}

# The top's target is 45% with a slower rise of the density penalty (max_phi_coef 1.03, against 1.05).
# At 65% the crossbar's small cells sat at the target beside the pin edge of u_sb6/u_ram, where the
# detailed route spent hours of late iterations, and at the default rise the placer diverged near its
# 370th iteration and fell back to a snapshot before the cells had spread (runs/top_route.rst, section
# Placement trials against the patch).
set density [expr {$level eq "soa_lane" ? 0.68 : 0.45}]
set placement_options [expr {$level eq "soa_lane" ? {} : {-max_phi_coef 1.03}}]
global_placement -density $density {*}$placement_options

# lane pins in the order of their cells
if {$level eq "soa_lane"} {
  source flow/soa_lane/pins.tcl
  set core [[ord::get_db_block] getCoreArea]
  lane_pins [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core dx]]
  global_placement -incremental -density $density
}

# scan chains
if {$level eq "soa_lane"} {
  scan_stitch {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
} else {
  scan_stitch {scan_in[16] scan_in[17]} {scan_out[16] scan_out[17]} [flops_of_port_clock pclk]
  scan_lane_outputs
}

# port buffers
# buffer_ports leaves out inputs under case analysis, and insert_buffer crashes on them, so test_mode and
# scan_en get theirs from odb, placed at the pin.
proc input_buffer {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  input_buffer $port BUFx4_ASAP7_75t_L
}

# constants
# Synthesis drives each constant bit through a buffer of its own from one tie cell, and repair leaves a
# constant net alone: the crossbar's unused write-data bits reached all ten SRAMs with 2.4 ns of slew.
# The buffers are taken out, and every load then gets a tie cell beside it.
proc unbuffer_constants {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      set loads [lmap iterm [$output getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "unbuffer_constants: $removed buffers removed"
}
unbuffer_constants
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# spine repeaters
# The scan nets of the south lanes run from the north pin band over the north lane row, where no row
# can take a repair buffer, so each gets a repeater at the north edge of the spine above its lane pin.
proc spine_repeater {iterm name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set split [odb::dbNet_create $block ${name}_spine]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_repeater]
  $iterm disconnect
  $iterm connect $split
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $split
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
  }
  set spine_top [[[$block findInst u_lane0] getBBox] yMin]
  set x [lindex [$iterm getAvgXY] 1]
  $buffer setLocation $x [expr {$spine_top - [ord::microns_to_dbu 4.0]}]
  $buffer setPlacementStatus PLACED
}
if {$level eq "icterine_soa"} {
  for {set lane 4} {$lane < 8} {incr lane} {
    foreach pin {scan_in scan_out} {
      for {set chain 0} {$chain < 2} {incr chain} {
        set iterm [[[ord::get_db_block] findInst u_lane$lane] findITerm "$pin\[$chain\]"]
        spine_repeater $iterm u_lane${lane}_${pin}_$chain
      }
    }
  }
}

# repair
# Repair buffers on the long nets from the north pins first land over the lanes, so an incremental
# global placement spreads them into rows before legalization.
estimate_parasitics -placement
# scan_en and test_mode reach every flop, clock gate and lane, and under case analysis they have no slew
# for repair_design to see (test_mode reached the lanes with 3.0 ns), so the case is lifted while the
# design is repaired and their nets get buffer trees like any other.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$level eq "icterine_soa"} {
  global_placement -incremental -density $density {*}$placement_options
  estimate_parasitics -placement
}
# Every failing endpoint is repaired, with a margin for the tree and the routes to come.
repair_timing -setup -setup_margin 30
estimate_parasitics -placement

# legal placement
# Repair buffers on the long nets from the north pins land over the lanes, far from any row.
detailed_placement -max_displacement {4000 2000}
optimize_mirroring

# fences off
# check_placement stops on a fenced design (vector range check), so every fenced cell is checked against
# its own boxes here and the fences are then taken off. Later stages move these cells only to legalize.
proc release_fences {} {
  set block [ord::get_db_block]
  set outside 0
  set count 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} { incr outside }
      incr count
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  if {$outside} { error "release_fences: $outside of $count fenced cells outside their fence" }
  puts "release_fences: $count fenced cells inside their fences"
}
if {$level eq "icterine_soa"} {
  release_fences
}
check_placement -verbose

# supplies
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "place: supply net $net is not connected" }
}

estimate_parasitics -placement
timing_report place
stage_done place
