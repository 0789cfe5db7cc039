source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

read_verilog $build_dir/synth.v
link_design soa_lane
design_ready
read_sdc constraints/soa_lane.func.sdc

# scan flops first, so that the outline is sized on the cells that are placed
scan_swap scan_en

# outline
# The core holds the scan netlist at 62% utilization. Four lanes and three 10 um channels span the die's
# width and a lane row is a little higher than wide, so the outline is 1.2 times as high as it is wide.
set utilization [dict get $levels soa_lane utilization]
set aspect 1.2
set margin 1.08
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "lane: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# Every pin is on the south edge, which faces the spine in the R0 lane. Groups run west to east: aligned
# output towards the arbiter at the west end, sequencer and regression, clock and control in the middle,
# the subband bank over the lane's own SB macro, and the crossbar.
set groups {
  {aln_tdata[*] aln_tlast aln_tvalid aln_tready}
  {seq_start seq_tag[*] seq_corr_valid seq_corr_idx[*] seq_corr_data[*] seq_busy seq_corr_ready seq_done
   reg_idx[*] reg_cross_i[*] reg_cross_q[*] reg_power[*]}
  {clk_core rst_n div_start test_mode scan_en scan_in[*] scan_out[*]}
  {sb_ce sb_we sb_addr[*] sb_wdata[*] sb_rdata[*]}
  {xbar_req xbar_addr[*] xbar_rvalid xbar_rdata[*]}
}
set total 0
set members {}
foreach group $groups {
  set ports [get_ports $group]
  lappend members $ports
  incr total [llength $ports]
}
set start $margin
set usable [expr {$core_width}]
foreach ports $members {
  set span [expr {$usable * [llength $ports] / $total}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start [expr {$start + $span}]] \
    -pin_names [lmap port $ports {get_full_name $port}]
  set start [expr {$start + $span}]
}
place_pins -hor_layers M4 -ver_layers M3 -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

timing_report floorplan
stage_done floorplan
