source flow/setup.tcl

read_db $build_dir/place.odb
design_ready
read_sdc constraints/soa_lane.view.sdc
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name soa_lane_$corner -scene $corner $build_dir/soa_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/soa_lane.lef
}
