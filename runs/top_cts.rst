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
714 ps for the divided clocks, and the spread of each clock's sinks is far over its skew limit. The cause
was not found in this session: the balance figures are group means, and the sinks whose arrival reaches
1,625 ps were not yet traced. This tree is not fit for routing, and it is recorded as the first result.
