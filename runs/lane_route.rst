Lane global and detailed routing
================================

Runs of ``make lane-grt`` and ``make lane-route`` (8 threads) on commit 2fa1b33, from a clean build.
Figures are from ``build/flow/soa_lane/{cts,hold,grt}.timing.rpt``, ``cts.latency.rpt`` and the stage logs.

Stage times: synthesis 183 s, floorplan 20 s, grid 18 s, placement 177 s, tree 25 s, balance and repair
206 s, hold 62 s, global route 129 s.

Clock tree (stage cts, SS)
--------------------------

=========  =======  =========  ==========  =========
clock      sinks    min (ps)   mean (ps)   max (ps)
=========  =======  =========  ==========  =========
clk_core   13,043   29.7       434.3       476.2
clk_half   1,962    430.1      440.5       454.3
=========  =======  =========  ==========  =========

The minimum of clk_core is the divider register beside the clock pin. Setup after the tree is +6.2 ps
(clk_core) and +63.4 ps (clk_half) at SS.

Hold (stage hold, FF alone)
---------------------------

Hold repair found 1,372 endpoints and inserted 1,451 hold buffers. After it, FF setup is +141.6 ps
(clk_core) and +171.0 ps (clk_half), and hold +4.8 ps and +6.0 ps.

Global route (stage grt, SS)
----------------------------

With the pins placed again after global placement and the 4.05 um pin band, global routing has no
overflow, where the two runs before the band failed with 10,035 and 14,819 overflows under the ``sb_*``
pins. Usage is 46.1% on M2, 50.9% on M3, 15.4% on M4 and 10.4% on M5, and 727,461 um of wire.

=========  =========  =========  ==========
clock      check      WNS (ps)   failing
=========  =========  =========  ==========
clk_core   setup      +16.4      0
clk_core   hold       +14.0      0
clk_half   setup      -3.2       1
clk_half   hold       -2.2       1
=========  =========  =========  ==========

The clk_half miss is one path from the ``sb_rdata`` input port. The hold figures are at SS, since this
stage loads the slow corner alone.

Detailed route
--------------

Violations after each of the first 18 iterations (about 6 minutes each) were 40,600, 13,194, 12,541,
5,937, 4,601, 3,876, 3,415, 3,185, 2,964, 2,632, 2,253, 1,743, 1,448, 1,178, 1,133, 946, 926 and then
4,942 as the router changed its rip-up pattern at the 18th. The run had not ended when this record was
written, so no routed lane, GDS or routed views exist from it.
