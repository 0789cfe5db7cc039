Top clock tree
==============

Run of ``make top-cts`` (6 threads) on commit 2fa1b33, with the lane's views from its hold stage
(``VIEW_STAGE=hold``). Figures are from ``build/flow/icterine_soa/cts.latency.rpt``, ``cts.timing.rpt``
and ``cts.log``. Placement took 700 s, the tree 21 s and balance and repair 447 s.

The tree stage builds the register trees behind the three clock muxes and the H-tree to the eight lane
clock pins (20 buffers, a trunk of 6). The balance stage then delayed the groups in 18 rounds until each
met at about 968 ps: clk_core 968.3, clk_half 970.0, clk_qtr 963.8 and the lane group 969.5 ps, the lane
group being the arrival at the lane pins plus the lane's own 434 ps.

=========  =======  =========  ==========  =========
clock      sinks    min (ps)   mean (ps)   max (ps)
=========  =======  =========  ==========  =========
clk_core   2,043    54.0       947.3       1,625.4
clk_half   1,138    890.8      946.3       1,363.5
clk_qtr    2,550    923.1      945.3       1,152.1
pclk       1,185    281.6      284.3       286.1
=========  =======  =========  ==========  =========

At SS after the stage, setup reads -710.8 ps (clk_core), -712.3 ps (clk_half) and -1,716.6 ps (clk_qtr),
and hold -1,137.6 ps (clk_core). The insertion delay is over the specification's 595 ps for clk_core and
714 ps for the divided clocks, and the spread of each clock's sinks is far over its skew limit. A trace on the database after global route
(``report_checks -path_delay min -format full_clock_expanded`` to ``u_crossbar/bank_q[404]``, SS, placement
parasitics) shows where the time goes. The lane pins arrive at 667 to 670 ps, so the lane group sits at
about 1,100 ps with the lane's own 434 ps, and the balance stage put 13 delay buffers
(``clk_core_delay_0`` to ``_12``) behind the clk_core root buffer to match it; the first of them is a long
wire away from the root and takes 199 ps. Below the delay chain, the level-3 buffer
``clkbuf_3_5_0_u_clkrst_u_core_mux_u_mux_root_net`` drives 21 loads on 161 fF, and the wire from it to
``clkbuf_leaf_29`` adds 974 ps, so the crossbar's flops on that leaf are clocked at 1,850 ps. The SRAM
``u_cb4/u_ram`` on the next branch is clocked at 1,044 ps, and its read data reaches the crossbar through
eight hold buffers (HB4xp67, about 110 ps each) that the hold stage added to cover the gap. Two changes
follow from this: the lane pins need a shorter H-tree (or the lanes a shorter tree of their own) so that
the top's groups can meet near the limit, and the level-3 net needs the leaf buffers beside their
sinks before the balance stage adds any delay. Neither has been made. This tree is not fit for
sign-off, and it is recorded as the first result.

Hold and global route on this tree
----------------------------------

``make top-grt`` went on from this tree (hold stage at FF alone, then global route at SS, 550 s). Hold
repair found 2,323 endpoints and inserted 7,786 hold buffers. Global routing has no overflow; usage is
21.2% on M2, 18.6% on M3, 15.4% on M4, 13.6% on M5, 13.9% on M6 and 2.6% on M7. Slack at SS after it:

=========  =========  ==========  ==========
clock      check      WNS (ps)    failing
=========  =========  ==========  ==========
clk_core   setup      -1,481.2    1,837
clk_core   hold       -579.6      1,389
clk_half   setup      -779.8      1,382
clk_half   hold       -32.4       7
clk_qtr    setup      -1,675.6    409
=========  =========  ==========  ==========

The picture after global route is runs/pictures/icterine_soa_grt.png, and the lane's is
runs/pictures/soa_lane_grt.png.

In the picture the top's own cells crowd the middle of the spine between the SRAM columns of the two
middle lanes, where the crossbar, the regression engine and most of the 7,786 hold buffers sit.
