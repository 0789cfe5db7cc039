# usage: openroad -exit -no_init tests/scan/netlist.tcl with LEVEL, DATABASE, NETLIST and, for the top, LANE_LEF set
set platform_dir /opt/orfs/flow/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(LEVEL) eq "icterine_soa"} {
  foreach ram {fakeram_256x128 fakeram7_256x256 fakeram7_128x64} {
    read_lef $platform_dir/lef/$ram.lef
  }
  read_lef $::env(LANE_LEF)
}

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
