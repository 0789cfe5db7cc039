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

Detailed route of the first build
---------------------------------

Violations after each of the first 18 iterations (about 6 minutes each) were 40,600, 13,194, 12,541,
5,937, 4,601, 3,876, 3,415, 3,185, 2,964, 2,632, 2,253, 1,743, 1,448, 1,178, 1,133, 946, 926 and then
4,942 as the router changed its rip-up pattern at the 18th. The run was stopped in its 19th iteration,
so no routed lane came from it.

Second build (commit 5d48d4e)
-----------------------------

Runs of ``make lane-grt`` and ``make lane-route`` (8 threads) from a clean build. Changes: SLVT clock
buffers and ``-repair_clock_nets`` in the tree, global-route adjustments of 0.35 on M2, 0.25 on M3 and
0.1 on M4 and M5 in place of 0.15 on all, and at most 24 detailed-route iterations.

Stage times: synthesis 213 s, floorplan 22 s, grid 20 s, placement 198 s, tree 27 s, balance and repair
210 s, hold 70 s, global route 172 s, detailed route, fill and extraction 4,429 s.

=========  =======  =========  ==========  =========
clock      sinks    min (ps)   mean (ps)   max (ps)
=========  =======  =========  ==========  =========
clk_core   13,043   29.7       401.3       441.3
clk_half   1,962    404.7      411.7       421.7
=========  =======  =========  ==========  =========

The tree stage's own clk_core tree came to 244 ps, and clk_half 403 ps through the divider register
(71 ps), an INVx1 (49 ps), the clock mux (69 ps) and the tree builder's delay buffers; the balance stage
delayed clk_core by five buffers to meet it. At FF the two clocks part again: clk_core 254.7 ps mean and
clk_half 217.2 ps. Hold repair found 1,317 endpoints and inserted 1,385 hold buffers.

Global route: the first try with 0.4, 0.3 and 0.15 overflowed by 21 on M4 and M5 at 25% and 19% use;
with 0.35, 0.25 and 0.1 it has no overflow, at 54.8% on M2, 54.4% on M3, 21.0% on M4 and 14.1% on M5
(15.4% and 10.4% on M4 and M5 in the first build), and 741,837 um of wire. SS slack after it: setup
+9.4 ps (clk_core) and +0.1 ps (clk_half), hold +6.3 and -14.4 ps (one path).

Detailed route: 32,775 violations after the first iteration, then 2,580, 1,785, 1,393 and so on to 369
at the 10th, 72 at the 20th and 47 at the 24th, where the run stops (66 minutes). The 47 are 21
end-of-line keep-outs, 9 shorts, 9 metal spacings, 5 end-of-line spacings and 3 cut spacings, all but two
in one spot about 48 um from the west end, just above the pin band (``route.drc.rpt``). A second run of
the router on the routed database took 14 minutes for its first four iterations and left 46, so it was
stopped and is not part of the flow. An ECO that took the wires off the 35 signal nets named in the
report and routed them again (4 threads) came to 764, 395, 325, 309 and 301 violations in its first five
iterations, more than it started from, and was stopped as well; the flow keeps the routed database as it
is, and the 47 violations stand. Timing on extracted parasitics at SS: setup +121.5 ps (clk_core) and
+121.4 ps (clk_half), hold -18.0 ps (three endpoints) and -8.9 ps (one).

Rebuild on RTL 9a8e3df
----------------------

The lane was built again from synthesis with the flow of commit 6eee5dd (8 threads): pins spread in
groups 0.24 um apart along the pin edge with their port cells padded, four hold sessions, setup
repaired on every endpoint with a margin, Vt recovery stopped at 25% SLVT, and the route stage timed on
sign-off's extraction. Global routing had no overflow (M2 54.2%, M3 53.3%, M4 20.3%, M5 11.5%), and the
detailed router ended by convergence with no violations after 4,873 s.

============================== ============== ==============
stage, SS                      clk_core       clk_half
============================== ============== ==============
placement, setup               +27.2 ps       +86.6 ps
tree, insertion mean (min-max) 271.7 ps       269.7 ps
                               (257.7-284.4)  (260.1-283.6)
global route, setup            +23.7 ps       +20.5 ps
global route, hold             +7.1 ps        +7.9 ps
route, setup                   +13.1 ps       +10.3 ps
route, hold                    -1.5 ps        -3.0 ps
============================== ============== ==============

Hold repair added 1,570 buffers at FF in the functional mode, 15 at FF in shift mode, 2 at SS in shift
mode and none at SS in the functional mode. After Vt recovery 26,070 of 104,278 logic cells (25.0%)
are SLVT. The route figures are the flow's own timing on sign-off's extraction at the slow corner alone;
the fast corner and sign-off were not run on this database.

Post-route ECO
--------------

The first two ECO runs on this database did not finish. One was killed by the kernel when memory ran
out beside other jobs (14 GB). In the other, the router stopped on a segmentation fault after 16,510
nets with pins that their guides did not reach and 1,019 broken nets, ``div_start`` the last of them.
The guides were those of the route stage, unchanged by the incremental global route. The cause was the
stage's own extraction, made in the session before the repair: extraction rewrites the routed wires and
drops the router's patches, so that the router then read broken nets. With the route stage's SPEF read
instead of a new extraction, the same repair reached the router's iterations with no such net in two
runs (commit 1ce3e0b keeps that).

The router then stopped twice, about 17 minutes in, on ``[ERROR DRT-1231] Pin
u_collect/g_slot[4].ref_data[57]$_DFF_P_/SE does not have access point``, a scan enable on a net that
the repair had not touched. It stopped there again after the wires of the 175 nets beside the two new
buffers had been taken off as well. The repair was therefore changed to swaps between Vt flavours,
which share footprint and pins, so that no wire changes. A slew or load violation makes its driver one
flavour faster. On each hold path under the 4 ps margin, the cell with the most setup slack at SS moves
one flavour slower, at most 12 ps a step against a guard of 25 ps. At the fast corner that slack is read
from the slow stage's file of cell slacks.

==================================== ============= ============= ==========
figure, sign-off's extraction        route         after ECO     change
==================================== ============= ============= ==========
SS setup, clk_core / clk_half        +13.1 / +10.3 +13.1 / +10.3
SS hold, clk_core / clk_half         -1.5 / -3.0   +6.8 / +7.6   8 cells
FF hold, clk_core / clk_half         -1.3 / -6.1   +4.8 / +4.1   6 cells
SS slew, pins over 320 ps            5 (-5.8 ps)   0             1 driver
SLVT share of logic cells            25.0%         25.0%
==================================== ============= ============= ==========

The route column comes from a session a corner on ``route.odb`` with its SPEF, the other from the
timing reports of the ECO stages (``eco_slow``, ``eco_fast`` and ``eco``, 8 threads, about 5 minutes
each). The last stage found nothing left to repair. The GDS was written from the result, and the lane's
views, one corner a session, from the same database.

Sign-off
--------

``signoff run signoff/soa_lane.toml -j 8 --record`` on this database (3,171 s) passed every check of
the layout and the design: placement, size, design, grid, equivalence, LVS, crossings, parasitics,
electrical, slack (setup +7.5 ps, hold +4.1 ps), corners, power (54.7 mW), routing, gate simulation, IR,
DRC, exceptions, clocks, SDC, coverage, mutants and RTL. It failed only on its configuration: five
pending rows under which nothing failed any more (routing, LVS shorts, slack, clocks, electrical) and a
latch allowance that matched no latch, since the lane's chains are all on clk_core and have no lockup.
The goal ``bench_lane_capture_cycles`` stayed open at 2,628 against 2,550 (runs/throughput.rst). The
rows and the allowance were removed and the run repeated on the same database (3,122 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 619 s
   PASS  electrical   13 of 13 items passed, 1522 s
   PASS  slack        30 of 30 items passed, 1526 s
   PASS  clocks       13 of 13 items passed, 2588 s
   PASS  routing      6 of 6 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2663 s
   PASS  mutants      2 of 2 items passed, 2957 s
   PASS  ir           2 of 2 items passed, 3097 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_lane_capture_cycles: 2628 (at most 2550)
   SIGNOFF OPEN soa_lane (not signed off): 26 passed; open: goals

The lane is therefore not signed off: the one open item is its throughput goal. Its figures, as
recorded in runs/signoff.csv: setup slack +7.5 ps and hold slack +4.1 ps over every corner and mode,
54.7 mW, 15,117 um2 of cells in 24,083 um2. The mutant check passed with 25 of 30 caught over all modules
(83.3%) and 17 of 20 in control logic (85.0%) by the lane's own bench, which is what binds at a release
(bar 85%). The DRC deck ran on 51 of the die's 255 windows, as sign-off draws them.

The project's clock report (scripts/clock_report.tcl on the final database with sign-off's SPEF, lane
pin at 0 ps) reads:

========================================= ============= =============
figure                                    SS            FF
========================================= ============= =============
clk_core insertion, min / mean / max      266.3 / 284.2 158.2 / 180.3
                                          / 318.4 ps    / 195.4 ps
clk_half insertion, min / mean / max      280.8 / 291.6 165.0 / 178.8
                                          / 312.7 ps    / 197.0 ps
skew, clk_core / clk_half, ps             52.1 / 31.9   37.2 / 32.0
crossing skew, to half / to core          26.7 / 25.0   30.6 / 29.3
========================================= ============= =============

Skew is within the 80 ps of a lane's domain and the crossings within 100 ps. The latest registers are
18.4 ps (clk_core) and 12.7 ps (clk_half) over the specification's 300 ps from the lane pin at SS; the
means are under it. The floorplan report on the same database gives 25.0% SLVT among logic cells and
64.6% utilization. ``make handoff-lane`` wrote the lane's views from this database into
``build/handoff/soa_lane``.

Release bars
------------

``signoff run signoff/soa_lane.toml -j 7 --release`` on the same database and commit 44b051b (3,260 s)
passed every check of the layout and the design again, and failed on two items:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3169 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_lane_capture_cycles: 2628 (at most 2550)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL soa_lane (not signed off): 26 passed; failed: mutants, goals

At a release the mutant bar binds on the lane's own bench, which catches 25 of the 30 drawn mutants
against 26 needed. The survivors are those of runs/mutants.rst, where six of them are shown to change no
output that the lane's pins can show. The throughput goal is the open item of the normal run.

The top bench alone was traced on each of these survivors (runs/mutants.rst, section Release figure on
the top bench), and none of them changes an output of the top.

Rebuild from a clean build folder
---------------------------------

The lane was built again from commit 6fc3c41 in an empty build folder (``make lane-views THREADS=8``).
Stage times: synthesis 295 s, floorplan 32 s, grid 28 s, placement 347 s, tree 50 s, balance and repair
252 s, hold 283 s in four sessions, global route 155 s, detailed route with extraction 2,765 s, and the
three ECO stages 249 s. The router ended with no violations, and the ECO's report (``eco.timing.rpt``)
gives the figures of the signed-off database again: setup +13.1 ps (clk_core) and +10.3 ps (clk_half),
hold +6.8 and +7.6 ps at SS, and the clk_core latency of 264.1 ps mean in ``eco.latency.rpt``.

The top's clock scripts changed in commit f3957d8, and they are inputs of the lane's tree stage too. The
lane's two tree stages were run again with the scripts of that commit, at the same 8 threads, in a
separate folder: ``cts_tree.odb`` and ``cts.odb`` came out byte for byte as in this build (sha256
``cd59af3f...`` and ``02db03ed...``), so the lane that ``make`` now builds is the signed-off one.

``signoff run signoff/soa_lane.toml -j 6 --record --out build/signoff/soa_lane`` on this rebuilt lane
(commit b3b6faf, 2,148 s) ended as before in SIGNOFF OPEN, 26 passed, with the throughput goal open at
2,628 cycles. Every figure it records equals the one in runs/signoff.csv, which it left unchanged.

Rebuild on the reset mends
--------------------------

The RTL of commit e84cf45 changes only the top, and the lane was built again from it at 8 threads in an
empty build folder, with the flow of commit 8d9303e: its post-route ECO takes a Vt step to SLVT only while
the level's SLVT share stays within 28% of the logic cells, and its hold pass at FF reads the slow
corner's cell slacks by line instead of as a Tcl list, which had dropped the setup guard of every cell
with an escaped name. Stage times: synthesis 306 s, floorplan 36 s, grid 27 s, placement 304 s, tree
312 s, hold 290 s in four sessions, global route 170 s, detailed route with extraction 2,680 s and the
three ECO stages 306 s. The router converged in 8 iterations (30,812, 5,148, 3,888, 178, 16, 2, 2 and 0
violations). The ECO made one driver faster for slew and 16 cells one flavour slower for hold (8 at SS
and 8 at FF), left the SLVT count at 26,070 of 104,278 logic cells, and its report gives the figures of
the earlier build again: setup +13.1 ps (clk_core) and +10.3 ps (clk_half), hold +6.8 and
+7.6 ps at SS. The floorplan check passes at 62.94% utilization of the placed lane (target 62% to 67%),
and the floorplan report of the final database gives 25.00% SLVT among the logic cells and 64.56%
utilization.

``signoff run signoff/soa_lane.toml -j 3 --record --out build/signoff/soa_lane`` on this lane (commit
0ac9f31, 5,900 s) ended as the earlier runs in SIGNOFF OPEN with 26 checks passed and the throughput
goal open:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 4970 s
   PASS  gatesim      24 of 24 items passed, 4980 s
   PASS  rtl          5 of 5 items passed, 5245 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_lane_capture_cycles: 2628 (at most 2550)
   SIGNOFF OPEN soa_lane (not signed off): 26 passed; open: goals

Setup slack is +7.5 ps and hold slack +4.1 ps over every corner and mode, power 54.7 mW and the static
drop 0.29%. The mutant check caught 28 of 30 (all) and 19 of 20 (control) mutants with the top's bench
and the lane's, and 25 of 30 and 17 of 20 by the lane's own bench alone, which is what binds at a
release (83.3% against 85%). The only figure of runs/signoff.csv that moved is the sustained interval,
now printed with its fraction (328.5). The project's clock report on this database (lane pin at 0 ps,
sign-off's SPEF) gives the figures of the earlier build to the tenth of a picosecond.
