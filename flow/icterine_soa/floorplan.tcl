source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

read_verilog $build_dir/synth.v
link_design icterine_soa
design_ready
read_sdc constraints/icterine_soa.func.sdc

# scan flops
# The dividers and their restart pipeline stay off the chains: their gates are open in shift mode, and the
# phase is restarted after shift.
scan_swap scan_en [dict get $levels icterine_soa scan_exempt]
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { return [ord::dbu_to_microns $value] }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# sizes
# The die is four lanes and three channels wide. In height it holds the two lane rows, the gaps in which
# lane pins meet the spine, the two SRAM rows and the logic band, which is made wide enough for the top's
# own cells at 55% beside the SRAMs.
set margin 2.16
# A channel is a whole number of sites (185), since the lanes are placed on the site grid and the limit is 10 um.
set channel 9.99
set gap 12.96
# The north-edge ports need their port buffers close to the pins, so a band of rows runs along the
# north edge above the lane row.
set pin_band 6.48
lassign [master_size soa_lane] lane_width lane_height
lassign [master_size fakeram7_256x256] sb_width ram_height
lassign [master_size fakeram_256x128] cb_width cb_height
lassign [master_size fakeram7_128x64] tbl_width tbl_height
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [expr {4 * $lane_width + 3 * $channel}]
set row_macros [expr {4 * $sb_width + 5 * $cb_width}]
set spine_free [expr {2 * ($core_width - $row_macros) * $ram_height - $tbl_width * $tbl_height}]
set band [expr {max(30.0, ($cell_area / 0.55 - $spine_free) / $core_width)}]
set band [expr {ceil($band / 0.27) * 0.27}]
set core_height [expr {2 * $lane_height + 2 * $gap + 2 * $ram_height + $band + $pin_band}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "top: own cells %.0f um2, band %.2f um, die %.2f x %.2f um" $cell_area $band $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# lanes
# Lanes 0 to 3 are the north row in R0 and lanes 4 to 7 the south row in MX, so every lane's pin edge
# faces the spine.
set core [$block getCoreArea]
set north_lane_y [expr {[um [$core yMax]] - $pin_band - $lane_height}]
set north_lane_y [expr {floor($north_lane_y / 0.27) * 0.27}]
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  # place_macro moves a lane onto a 0.144 um grid and rounded the fourth column up, which made that
  # channel 10.116 um, so each offset is rounded down onto that grid here
  set x [expr {$margin + floor($column * ($lane_width + $channel) / 0.144) * 0.144}]
  if {$lane < 4} {
    place_macro -macro_name u_lane$lane -location [list $x $north_lane_y] -orientation R0
  } else {
    place_macro -macro_name u_lane$lane -location [list $x $margin] -orientation MX
  }
}

# SRAM rows
# Each SB bank sits under or over its lane with a CB bank against its back: the CB in R0 has its pins on
# the west edge and the SB in MY on the east, so every channel between pairs serves the pins of two
# macros and holds their pipeline registers and hold buffers. CB4 and CB9 close the rows at the east end.
proc ram_row {sbs cbs last y} {
  global margin core_width lane_width channel sb_width cb_width
  set lane_pitch [expr {$lane_width + $channel}]
  set east_limit [expr {$margin + $core_width - $cb_width - $channel}]
  set centred [expr {$margin + 3 * $lane_pitch + ($lane_width + $sb_width) / 2}]
  set shift [expr {max(0.0, $centred - $east_limit)}]
  foreach sb $sbs cb $cbs column {0 1 2 3} {
    set sb_x [expr {$margin + $column * $lane_pitch + ($lane_width - $sb_width) / 2 - $shift}]
    set sb_x [expr {round($sb_x / 0.054) * 0.054}]
    place_macro -macro_name $sb/u_ram -location [list $sb_x $y] -orientation MY
    place_macro -macro_name $cb/u_ram -location [list [expr {$sb_x - $cb_width}] $y] -orientation R0
  }
  set last_x [expr {round(($margin + $core_width - $cb_width) / 0.054) * 0.054}]
  place_macro -macro_name $last/u_ram -location [list $last_x $y] -orientation R0
}
set north_ram_y [expr {$north_lane_y - $gap - $ram_height}]
set south_ram_y [expr {$margin + $lane_height + $gap}]
ram_row {u_sb0 u_sb1 u_sb2 u_sb3} {u_cb0 u_cb1 u_cb2 u_cb3} u_cb4 $north_ram_y
ram_row {u_sb4 u_sb5 u_sb6 u_sb7} {u_cb5 u_cb6 u_cb7 u_cb8} u_cb9 $south_ram_y

# TBL sits in the middle channel of the south row, at its band side next to the regression engine.
set sb5 [$block findInst u_sb5/u_ram]
set cb7 [$block findInst u_cb7/u_ram]
set tbl_x [expr {([um [[$sb5 getBBox] xMax]] + [um [[$cb7 getBBox] xMin]] - $tbl_width) / 2}]
set tbl_x [expr {round($tbl_x / 0.054) * 0.054}]
place_macro -macro_name u_tbl/u_ram -location [list $tbl_x [expr {$south_ram_y + $ram_height - $tbl_height}]] -orientation R0

# rows around the macros
lassign [dict get $levels icterine_soa halo] halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# lane channels
# The channels between lanes carry only wires, so their row segments are removed before the taps go in.
# Row and lane edges are compared with a tolerance: the north lanes' first row, at 396.09 um, read just
# below the lane's edge and kept its channel segments, where the taps and seven repair buffers went.
set channel_rows {}
set lane_rows [list [list $margin [expr {$margin + $lane_height}]] [list $north_lane_y [expr {$north_lane_y + $lane_height}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [um [$box yMin]]
  set row_x [um [$box xMin]]
  foreach span $lane_rows {
    lassign $span bottom top
    if {$row_y < $bottom - 0.01 || $row_y >= $top - 0.01} continue
    for {set column 0} {$column < 3} {incr column} {
      set x [expr {$margin + ($column + 1) * $lane_width + $column * $channel}]
      if {$row_x >= $x - 0.01 && [um [$box xMax]] <= $x + $channel + 0.01} {
        lappend channel_rows $row
      }
    }
  }
}
foreach row [lsort -unique $channel_rows] {
  odb::dbRow_destroy $row
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# The AXI ports sit on the west edge of the spine beside the writer and the arbiter. Clocks, resets,
# test and APB ports are on the north edge, in the middle channel above the lanes.
set spine_bottom [expr {$south_ram_y}]
set spine_top [expr {$north_ram_y + $ram_height}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {($spine_bottom + $spine_top) / 2}] $spine_top] \
  -pin_names [lmap port [get_ports s_axis_cap_*] {get_full_name $port}] -group
set_io_pin_constraint -region [format "left:%.2f-%.2f" $spine_bottom [expr {($spine_bottom + $spine_top) / 2}]] \
  -pin_names [lmap port [get_ports m_axis_aln_*] {get_full_name $port}] -group
set middle [expr {$margin + 2 * $lane_width + $channel}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - 40}] [expr {$middle + 50}]] \
  -pin_names [lmap port [get_ports {clk_core pclk scan_clk rst_n presetn div_start test_mode scan_en scan_in* scan_out* apb_* irq}] {get_full_name $port}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

timing_report floorplan
stage_done floorplan
