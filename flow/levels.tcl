# floorplan, routing and scan targets of each level, read by the flow, by scripts/check_floorplan.tcl and
# by scripts/floorplan_report.tcl
# utilization is the lane's core utilization, judged from the target up to utilization_over points above.
# slvt_max is the largest share of SLVT among the logic cells (taps, fillers and decaps aside), which the
# ECO's Vt rounds keep to. halo is the keep-out around each macro at the top, x and y in um, and pin_edge
# gives the die edge of each port pattern, the first match counting.
# clock_layers holds the clock nets that reach no register, the trunks and the tree's inner nets. At the
# top they run on M6 and M7, whose wires have 60% of M4's and M5's resistance: left on M4 to M7, the router
# put the spine trunk on M4 and M5, about 40 ps each 100 um at SS.
set levels {
  soa_lane {
    utilization 0.62
    utilization_over 0.05
    max_layer M5
    clock_layers M4-M5
    supply_layer M5
    pin_edge bottom
    hold_margin 8
    scan_exempt {u_div/*}
    slvt_max 0.28
  }
  icterine_soa {
    max_layer M7
    clock_layers M6-M7
    supply_layer M9
    lane_channel 10.0
    halo {1.08 0.54}
    pin_edge {s_axis_cap_* left m_axis_aln_* left * top}
    hold_margin 5
    scan_exempt {u_clkrst/phase* u_clkrst/restart* u_clkrst/div_start* u_clkrst/lane_div_start*}
    slvt_max 0.28
  }
}
