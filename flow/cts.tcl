source flow/setup.tcl
source flow/report.tcl
source flow/clock.tcl
source flow/scan.tcl

read_db $build_dir/place.odb
design_ready
read_sdc constraints/$level.func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# divider gates and memories
# The tree builder would put the SRAMs on a macro tree of their own, well ahead of the registers, which
# costs hold buffers on every input. They are taken off and hung on the register tree afterwards.
if {$level eq "soa_lane"} {
  place_beside_pin clk_core u_div/*
  set dividers [divider_gates u_div/u_half_gate/u_icg]
} else {
  place_beside_pin clk_core u_clkrst/*
  set dividers [divider_gates {u_clkrst/u_half_gate/u_icg u_clkrst/u_qtr_gate/u_icg}]
  set memory_clocks [detach_memory_clocks]
  set lanes [lmap index {0 1 2 3 4 5 6 7} {string cat u_lane $index}]
  set lane_pins [lmap lane $lanes {
    set iterm [[[ord::get_db_block] findInst $lane] findITerm clk_core]
    list $iterm [$iterm getNet]
  }]
  detach $lane_pins
}
detach $dividers

# The divider gates drive a whole divided tree. An ICGx1 put clk_half 62 ps behind clk_core at the lane,
# so each is swapped for the SLVT ICGx4, the flavour of the tree's buffers.
foreach item $dividers {
  [[lindex $item 0] getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
}

# The core clock mux is an RVT AO22x2 in the RTL, 69 ps at SS ahead of the lane trunk, so it becomes SLVT.
if {$level eq "icterine_soa"} {
  [[ord::get_db_block] findInst u_clkrst/u_core_mux/u_mux] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}
detailed_placement

# clock tree
# At the lane a root buffer beside the clock pin takes the tree, so that the pin's driver sees a short
# net: with the tree's first buffer placed at its sinks' centre, the driver took 95 ps into 35 fF.
# At the top each of the three clocks runs in a trunk of its own to the four columns of the spine, where a
# tap takes the column's registers, and the lane pins hang on the clk_core trunk. The tree builder
# builds below the taps and the pclk mux alone. Its latency balance is left out there: it took a trunk for
# a macro and delayed the register tree by 196 buffers, while the trees are balanced in the next stage
# against the lanes' own latency.
set tree_options {}
if {$level eq "soa_lane"} {
  port_buffer clk_core {}
}
if {$level eq "icterine_soa"} {
  set geometry [spine_geometry $lanes]
  set core_net [mux_net u_clkrst/u_core_mux/u_mux]
  set core_sinks [net_sinks $core_net]
  set columns [spine_trunk lane_clock $core_net $geometry]
  spine_lane_pins $columns $geometry
  set tap_nets [spine_taps clk_core $columns $geometry $core_sinks]
  foreach {clock gate} {clk_half u_clkrst/u_half_gate/u_icg clk_qtr u_clkrst/u_qtr_gate/u_icg} {
    set net [mux_net $gate GCLK]
    set sinks [net_sinks $net]
    lappend tap_nets {*}[spine_taps $clock [spine_trunk ${clock}_clock $net $geometry] $geometry $sinks]
  }
  lappend tap_nets [mux_net u_clkrst/u_pclk_mux/u_mux]
  detailed_placement
  set tree_options [list -no_insertion_delay -clk_nets [lmap net $tap_nets {$net getName}]]
}
# -repair_clock_nets buffers any long wire that the tree leaves: one level-3 net of an earlier top tree
# carried 161 fF with a 974 ps wire to a leaf buffer.
# The tree is built of SLVT buffers, the fastest flavour, which shortens the insertion delay that the top
# must match; they are a few hundred of the level's cells.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -apply_ndr none -repair_clock_nets {*}$tree_options
reattach $dividers
if {$level eq "icterine_soa"} {
  attach_memory_clocks $memory_clocks
}
stage_done cts_tree

