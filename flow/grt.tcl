source flow/setup.tcl
source flow/report.tcl

read_db $build_dir/hold.odb
design_ready
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# global route
# M2 and M3 near the lane's pin edge carry most of the demand, so less of them is held back.
set_global_routing_layer_adjustment M2-$max_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing today and stays for a later LEF.
repair_antennas -iterations 3

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 4 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt.congestion_incremental.rpt
global_connect
estimate_parasitics -global_routing

timing_report grt
stage_done grt
