source flow/setup.tcl
source flow/report.tcl

# hold on global routes, the top only
# The hold stage repairs on placement estimates, which miss the clock and wire delays of the routed top
# by tens of picoseconds. On the top of 350f82f, the SRAM write port u_sb6/u_ram/wd_in[151], driven
# straight from u_lane6/sb_wdata[151], had +33.6 ps of hold slack at FF on the hold stage's estimate,
# -19.7 ps on the global routes of its grt stage and -17.4 ps at sign-off, and the global routes put 143
# endpoints under zero at FF. This stage repairs hold once more at the fast corner on the global routes,
# once for each mode in a session of its own, and routes the new cells into the global route. Slew is
# repaired at the slow corner before them, because the repair resizes drivers and speeds their paths,
# and setup at the slow corner after them. The hold margin covers the 2.3 ps between the global routes
# and sign-off on that endpoint.
set stage $::env(STAGE)
set mode $::env(MODE)
set passes {grt grt_slew grt_hold_func grt_hold_shift grt_hold}
read_db $build_dir/[lindex $passes [expr {[lsearch $passes $stage] - 1}]].odb
design_ready
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
estimate_parasitics -global_routing
global_route -start_incremental

switch $stage {
  grt_slew {
    # slew on the test nets
    # Both modes hold scan_en and test_mode constant, and the repair leaves nets under a constant
    # alone. On the top of 350f82f the scan enable of u_clkrst/rst_half, placed 290 um from the 66
    # other flops on its net, reached 779 ps on the global routes at SS and 735 ps at sign-off against
    # a 320 ps limit, and the select inputs of the pclk test mux 616 and 504 ps. With the case lifted, a
    # trial repair on that database left 3 of 48 pins over the limit, by up to 13 ps, so the repair
    # keeps a margin.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  grt_hold_func {
    unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin 10
  }
  grt_hold_shift {
    # as in the hold stage, plain buffers, with the case on scan_en and test_mode lifted so that the
    # divided and gated registers are timed on scan_clk
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 10
  }
  grt_hold {
    # setup after the hold cells, which saw the fast corner alone; no buffer is taken out, so that the
    # hold cells stay
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/$stage.congestion.rpt -resistance_aware
global_connect
estimate_parasitics -global_routing

timing_report $stage
stage_done $stage
