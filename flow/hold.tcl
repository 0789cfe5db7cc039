source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl

# The stage runs once in each mode, functional first, and loads the fast corner alone. With both corners
# in one session, OpenSTA gives the divided clocks a latency that mixes them, and the repair then chases
# hold misses that no single corner has.
set mode $::env(MODE)
set stage [dict get {func hold_func shift hold} $mode]
read_db $build_dir/[dict get {func cts shift hold_func} $mode].odb
design_ready
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
estimate_parasitics -placement
report_clock_latencies $stage

# hold repair
# The kit's delay cells are barred by the platform's *xp* pattern and are freed in the functional mode,
# where one of them replaces several buffers. The lane keeps to the two smaller ones, because an HB4 took
# 295 ps of its 356 ps budget at an input port and failed setup by 161 ps after global routing, which this
# stage cannot see at the fast corner. Without HB3 and HB4 the top needed 8,405 buffers against 3,039.
# Shift mode clocks every register from scan_clk, and its repair keeps to plain buffers, since it cannot
# see functional setup at all.
set delay_cells {
  soa_lane {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  icterine_soa {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
if {$mode eq "func"} {
  unset_dont_use [dict get $delay_cells $level]
}
repair_timing -hold -hold_margin [dict get $levels $level hold_margin] -allow_setup_violations
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
timing_report $stage
stage_done $stage
