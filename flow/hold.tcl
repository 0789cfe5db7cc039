source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl

# This stage loads the fast corner alone. With both corners in one session, OpenSTA gives the divided
# clocks a latency that mixes them, and the repair then chases hold misses that no single corner has.
read_db $build_dir/cts.odb
design_ready
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
estimate_parasitics -placement
report_clock_latencies hold

# hold repair
# The kit's delay cells are barred by the platform's *xp* pattern, and are freed here, where one of them
# replaces several buffers.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin [dict get $levels $level hold_margin] -allow_setup_violations
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
timing_report hold
stage_done hold
