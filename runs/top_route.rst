Top route and sign-off on the signed-off lane
=============================================

The top was routed from the global route of the 9db7d4f trees (top_cts.rst, section Non-default rule on
the clock layers alone) with ``flow/route.tcl`` of commit 350f82f, then repaired by the three ECO stages
and written to GDS, all at 12 threads in a build of its own. Every stage before the route is that of
9db7d4f, and the lane is the signed-off lane of c32fc25. The flow at 350f82f therefore describes the
whole database.

.. image:: pictures/icterine_soa_route.png
   :width: 400
   :alt: routed icterine_soa

Detailed route
--------------

The route of 9db7d4f had kept 9 rectangle-only markers on M6 from its eighth iteration to its
sixteenth, where the session ended. The trunk's rule still doubles width and spacing in the global
route, and the detailed route now draws those wires at the layer's own width with the double spacing
kept. No rectangle-only marker appeared in any iteration, and the router converged to zero violations
after 36 iterations in 10,889 s.

=================  ======================================================================
iterations         violations
=================  ======================================================================
0 to 5             57,823, 17,746, 16,890, 4,714, 2,963, 2,100
6 to 17            1,496, 1,256, 1,076, 764, 495, 333, 223, 136, 132, 124, 114, 114
18 to 35           99, 67, 53, 52, 39, 34, 24, 27, 24, 24, 5, 4, 4, 4, 2, 2, 2, 0
=================  ======================================================================

The wire length is 2,168,611 um with 1,424,188 vias, 381,463 um of it on M6 and 80,415 um on M7.

Post-route ECO
--------------

The three ECO stages took 108, 87 and 83 s. They changed no cell. Hold at FF fails on SRAM write ports
that the lanes' SB outputs drive with no top cell between (``u_lane6/sb_wdata[151]`` to
``u_sb6/u_ram/wd_in[151]``), so the stages, which only swap Vt flavours, had nothing to slow. The
flow's timing on sign-off's extraction after the last stage:

=========  =========  ==============  ==============
clock      check      SS (ps)         FF (ps)
=========  =========  ==============  ==============
clk_core   setup      -11.5 (1)       +234.9
clk_core   hold       +26.0           +4.0
clk_half   setup      +29.1           +278.3
clk_half   hold       -7.2 (10)       -17.4 (111)
clk_qtr    setup      +86.6           +536.2
clk_qtr    hold       +30.4           +3.0
=========  =========  ==============  ==============

On the worst hold path at FF, the data reaches the SRAM pin at 479.3 ps, 35.7 ps after the SRAM clock
at ``u_sb6/u_ram/clk``, while the SRAM's hold time is 50 ps. The setup slack of the same paths is about +550 ps at SS.
The one setup failure runs from ``u_crossbar/bank_q[78]`` to ``u_boundary4/xbar_rdata[78]`` with slews
of 273 ps at the flop's output, 177 ps at a BUFx2 and 192 ps at an OR5x2 that drives 40 fF, and three
wire buffers after them.

The clock sinks on the routed database at SS (``eco.latency.rpt``):

=========  =========  =========  =========  =========
clock      sinks      min (ps)   mean (ps)  max (ps)
=========  =========  =========  =========  =========
clk_core   2,040      558.2      611.0      646.6
clk_half   4,178      588.3      616.1      635.6
clk_qtr    2,587      577.6      599.9      644.4
pclk       1,185      198.8      204.2      210.0
=========  =========  =========  =========  =========

Sign-off
--------

``signoff run signoff/icterine_soa.toml -j 8 --record --out build/signoff/icterine_soa`` on this
database took 5,845 s, most of it in the deck, and ended in SIGNOFF FAIL. Every check of the layout
passes: routing (0 router violations), DRC (0 markers), LVS, IR, grid, macros, placement, parasitics and
corners. The failures were five stale entries of the configuration: an ``[[allow]]`` for scan lockup latches,
which the top no longer has because each chain stays on one clock branch, and the pending rows of the
``rst_n`` crossing, the register check of ``norm_shift_held``, IR and DRC, under which nothing failed.
These five are taken out with this record. The rest is open:

==========================  ===================================================  ==============
figure                      value                                                limit
==========================  ===================================================  ==============
setup slack, func           -11.5 ps SS (1 endpoint), +164.9 TT, +234.9 FF        0
hold slack, func            -7.2 ps SS (10), -15.2 TT (51), -17.4 FF (111)       0
hold slack, shift           -8.7 ps SS (33), -15.2 TT (142), -21.7 FF (284)      0
clock-pin slew, TT          77.3 ps on ``u_crossbar/bank_q[940]/CLK``            60 ps
signal slew                 0.735 ns on the SE pins of ``u_clkrst/rst_half``     0.32 ns
                            and ``rst_qtr`` (112 pins over at SS)
IR drop                     1.60% (11.2 mV)                                      2.5%
power                       563.2 mW, 529.6 mW of it in the SRAMs and lanes
own cell area               15,479 um2, 109,941 placed cells
levels                      the lane's run is SIGNOFF OPEN (throughput goal)
goals                       328 core cycles between captures                     318.75
==========================  ===================================================  ==============

Sign-off's setup and hold figures match the flow's own timing on sign-off's extraction above to 0.1 ps
at SS and FF. The shift-mode hold misses at SS start at the capture port (``s_axis_cap_tdata[1]`` to
``u_writer/beat_ref[1]``).

A hold ECO with buffers
-----------------------

A trial stage on branch commit 23ea165 (``flow/eco_buffer.tcl``) put one kit delay cell (HB1 to HB4,
RVT) beside each of the 175 SRAM inputs under 4 ps of hold slack at FF, legalized them with the fillers
held in place, deleted the old wires of the 175 nets and routed them again incrementally. The detailed route
stopped in its first iteration, at 2,588 violations, on ``[ERROR DRT-1231] Pin
u_boundary5/tdata[77]$_DFF_P_/SE does not have access point``, a pin on a net that the trial had not
touched, as a buffer ECO on the lane did before. It gave no database. Whether the router also stops on
the unchanged database has not been run. The hold margin at these SRAM inputs therefore has to come
before routing, from the hold stage, or from a router session that gets past the pin access error.

Not run
-------

``signoff run --release`` was not run on this database. ``make signoff`` from a clean checkout was not
run on this commit. ``make crossing-report`` and ``make div-start-report`` were run by hand at SS on
this database's sign-off outputs, one corner a session. The crossing report ran for more than five
hours on one 13 GB session without finishing, and the restart report was stopped once to keep memory
for the route and started again. Neither had finished when this record was written, and neither ran at
FF.

Repair on global routes
-----------------------

The hold misses above were already on the global routes of this build. At FF,
``u_sb6/u_ram/wd_in[151]`` had +33.6 ps of hold slack on the placement estimate of the hold stage,
-19.7 ps on the global routes of the grt stage and -17.4 ps at sign-off, and the global routes put 143
endpoints under zero. The scan enable of ``u_clkrst/rst_half`` had 779 ps of slew on the global routes
at SS. The repair had skipped it, because ``scan_en`` is held constant in both modes, and a trial repair
with the case lifted left 3 of 48 pins over the limit.

Commit 97240a3 adds ``flow/grt_hold.tcl`` between the grt stage and the route for the top. It repairs slew
at SS with ``scan_en`` and ``test_mode`` lifted from their case, then hold at FF in each mode at a 10 ps
margin, then setup at SS without taking out any buffer. The same commit lets the post-route ECO make the
cells of a failing setup path faster by Vt swaps. On the grt database of this build, with 12 threads:

================  ======  ===========================================================  =======
pass              corner  result                                                       time
================  ======  ===========================================================  =======
grt_slew          SS      624 pins over 90% of the slew limit, 396 cells resized,      176 s
                          429 buffers on 229 nets
grt_hold_func     FF      465 endpoints under the margin, 461 hold cells, worst hold   139 s
                          +3.8 ps (clk_half)
grt_hold_shift    FF      228 endpoints, 376 buffers, worst hold +10.0 ps              124 s
grt_hold          SS      no setup violation at a 10 ps margin, worst setup +23.3 ps,  94 s
                          worst hold +19.0 ps
================  ======  ===========================================================  =======

The slew pass of that build kept the case lifted through its incremental global route and its timing
report. Commit 959be98 puts the case back after the repair. The detailed route of that database, started
at 16:34 with 12 threads, was stopped with its session after 25 iterations at 142 to 170 violations.

The four passes were run again with the flow of commit 3ba71ef, which adds to 959be98 a marker report
every fifth iteration of the router, on the same grt database and with 12 threads. They repaired the same
pins and endpoints with the same cell counts, and their timing on global routes was the same (setup
+23.3 ps, hold +19.0 ps at SS). This detailed route converged to zero violations after 36 iterations in
4 hours 25 minutes:

=================  ======================================================================
iterations         violations
=================  ======================================================================
0 to 5             62,860, 20,363, 18,940, 6,430, 4,079, 3,250
6 to 20            2,511, 2,248, 1,940, 1,639, 1,032, 710, 504, 370, 301, 215, 198, 198,
                   170, 111, 97
21 to 35           71, 63, 61, 53, 53, 50, 50, 17, 12, 11, 8, 6, 6, 6, 0
=================  ======================================================================

The marker reports show where the router spent its late iterations. At the fifth iteration all but 3 of
3,250 markers lay in a window of 60 by 80 um (x 380 to 440 um, y 200 to 280 um) on the crossbar's nets,
at the tenth all but 1 of 1,032, and at the twentieth 61 of 97 sat in one 10 um tile at (400, 240) um,
half of them M1 spacing between neighbouring crossbar nets. The 20 um tile at (400, 240) um holds 1,623
cells, most of them OAI22x1, on 55% of its area. The repair on global routes added no cell to any tile
of that window (the grt and grt_hold databases hold the same cells there), so the slow convergence
comes from the crossbar's density beside ``u_sb6`` and not from the new hold cells. The late iterations
took 5 to 16 minutes each.

The three ECO stages then took 135, 121 and 128 s, and the GDS was written. The flow's timing on
sign-off's extraction:

=========  =========  ======================  ======================
clock      check      route, SS / FF (ps)     after the ECO, SS / FF
=========  =========  ======================  ======================
clk_core   setup      -16.9 (24) / +235.9     +3.5 / +235.9
clk_core   hold       +25.9 / +8.2            +25.9 / +8.2
clk_half   setup      +31.9 / +270.1          +31.9 / +270.1
clk_half   hold       +1.1 / -21.3 (262)      +0.7 / -21.3 (258)
clk_qtr    setup      +98.1 / +540.5          +98.1 / +540.5
clk_qtr    hold       +33.5 / +11.4           +33.5 / +11.4
=========  =========  ======================  ======================

The setup ECO made 140 cells faster and cleared every setup miss at SS. Hold at FF is worse than on the
route of 350f82f (-21.3 ps on 258 endpoints against -17.4 ps on 111), again at SRAM write ports that the
lanes drive (``u_sb2`` to ``u_sb5``), where the ECO found no cell to slow. The hold cells that the repair
at FF put on these paths with a 10 ps margin on global routes therefore fell short by more than 30 ps
after routing. The setup pass at SS that follows the hold passes on global routes was not timed at FF,
so whether its resizing took back some of that margin is not known.

``signoff run signoff/icterine_soa.toml --only slack,clocks,electrical,routing -j 6`` on this database
(in the build of the worktree at 3ba71ef) agrees with the flow to the tenth of a picosecond:

=========  ==================  ==================  ==================
mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +3.5 / +0.7         +194.8 / -12.6      +235.9 / -21.3
shift      +2,743.4 / +0.7     +2,973.2 / -12.6    +3,095.1 / -21.3
=========  ==================  ==================  ==================

Setup passes at every corner, and so do hold at SS and the shift-mode input paths that failed before.
Hold fails at TT on 69 and at FF on 258 SRAM write ports (``u_lane3/sb_wdata[82]`` to
``u_sb3/u_ram/wd_in[82]`` the worst). The scan enables of ``u_clkrst/rst_half`` and ``rst_qtr`` are
repaired, and the slew check now fails on 79 pins at SS, the worst 0.394 ns at ``u_regblock/wire9342/A``
and 0.386 ns at a hold buffer, against 0.32 ns. The clocks and routing checks had not ended when this
record was written, and no DRC, LVS, flat timing or hand-off run has been made on this database.

Post-route ECO with new cells
-----------------------------

.. image:: pictures/icterine_soa_eco.png
   :width: 400
   :alt: icterine_soa after the post-route ECO with new cells

The Vt swaps of ``flow/eco.tcl`` cannot reach the hold misses above, because no top cell lies between
a lane's output and the SRAM write port or boundary register it drives. Commit 7cc5573 adds
``flow/eco_route.tcl`` after them. Its slow and typical sessions list drivers to upsize where a pin is
above 95% of the slew limit at SS or a register clock pin above 54 ps at TT. Its fast session upsizes
them, puts one kit delay cell (HB1 to HB4, RVT) beside every functional hold endpoint under 8 ps at FF,
legalizes the new and upsized cells with every other cell locked, and routes the changed nets again
with the fillers taken out, as the route stage does. It ran on the route of 3ba71ef above, at 12
threads. It placed 448 delay cells, on the 257 endpoints under zero (SRAM write ports and lane boundary
registers) and 191 more under the margin, and upsized 64 drivers.

The router stopped twice on a pin without an access point (DRT-1231), each time on the scan enable of
a boundary register on a net the ECO had not edited: ``u_boundary6/power[31]`` 10% into its first
iteration, and ``u_boundary5/tdata[77]``, where the trial above had stopped too. Routing every net with
a pin within 2 um of an edit as well (10,293 nets) got past the error but left 30,915 markers after the
first iteration and 1,938 after the eighth, all but a few in the crossbar beside ``u_sb6`` (x 380 to
440 um, y 200 to 280 um), and that run was stopped. The stage therefore routes again only the edited
nets and the 61 scan-enable nets of the boundary registers, keeps drivers in a 10 um tile more than half
full of cells at their size (12 of 76), and, should the router stop on DRT-1231 again, removes that
net's wire and routes once more. It then converged in nine iterations (6,222, 767 and 551 markers after
the first three, 55 after the sixth, none after the ninth), 36 minutes of routing in a 45-minute
session.

Nets of upsized cells in the crossbar beside ``u_sb6`` were routed again with detours. The wire from
``u_crossbar/_14515_`` to ``_14516_`` went from 23.8 to 53.1 ps at SS, and setup fell to -32.6 ps on 52
``u_crossbar/select`` endpoints. Commit 7a5a875 runs the three passes of ``eco.tcl`` once more after
the ECO (stages ``eco_final_slow``, ``eco_final_fast`` and ``eco_final``), on its extraction. The setup
pass made 194 cells faster, and no hold swap was needed. The flow's timing on sign-off's extraction:

=========  =========  ====================  ====================  ====================
clock      check      route, SS / FF (ps)   ECO route, SS / FF    second Vt pass
=========  =========  ====================  ====================  ====================
clk_core   setup      +3.5 / +235.9         -32.6 (52) / +234.5   +3.5 / +234.5
clk_core   hold       +25.9 / +8.2          +26.0 / +8.2          +26.0 / +8.2
clk_half   setup      +31.9 / +270.1        +33.0 / +287.7        +33.0 / +287.7
clk_half   hold       +0.7 / -21.3 (258)    +27.9 / +7.8          +27.9 / +7.8
clk_qtr    hold       +33.5 / +11.4         +33.5 / +11.4         +33.5 / +11.4
=========  =========  ====================  ====================  ====================

``signoff run signoff/icterine_soa.toml --only slack,clocks,electrical -j 4`` on that database (commit
7a5a875, worktree build) passes 47 of the 48 slack items:

=========  ==================  ==================  ==================
mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +3.5 / +26.0        +197.9 / +14.4      +234.6 / +7.8
shift      +2,658.5 / +20.8    +2,899.3 / +5.6     +3,033.0 / -6.0
=========  ==================  ==================  ==================

Every functional hold miss is repaired. In shift mode, 7 held inputs (``s_axis_cap_tdata[178]`` into
``u_writer/beat_obs[82]`` the worst) miss hold by up to 6.0 ps at FF. Before the ECO, sign-off counted
258 shift-mode misses at FF, as many as in functional mode and with the same worst endpoint. The shift
constraints refer the held inputs to the mean scan_clk arrival. The flow's timing finds no path into
these D pins while the case on ``scan_en`` holds, and with the case lifted it puts the worst at -4.9 ps. The slew check now fails on 30 pins at SS (79 before), the
worst 0.397 ns at ``u_regblock/wire9294/A``, whose driver has no larger size, and the clock-pin slew of
``u_crossbar/bank_q[940]`` fell only from 77.3 to 74.9 ps at TT, because the wire beyond the upsized
tree buffer dominates it.

The full run (``signoff run signoff/icterine_soa.toml -j 11``) on the same database passed size,
design, placement, structure, equivalence, bench, coverage, grid, gate-level simulation, mutants,
crossings, parasitics, corners, power, rtl, exceptions, constraints, SDC and macros, with slack, clocks
and electrical open as above. It was stopped after 45 minutes, at 140 of 708 DRC windows, to give the
machine to the next ECO pass, so routing, IR, DRC and LVS have not run on this database. ``make
handoff-top`` (run by hand with the same commands, two threads) wrote the top's views from it into the
worktree build.

Not run on this database: the flat timing, the crossing and restart reports and the clock report.

Commit 20afdce adds a second pass of the stage (``eco_patch``) after ``eco_final``. A fast session in
shift mode, with the case on ``scan_en`` and ``test_mode`` lifted as in ``grt_hold.tcl`` and the paths
that start at those two ports left out, listed 59 endpoints under 8 ps (51 in ``u_writer``, 5 in
``u_arbiter``, two lane scan inputs and one SRAM pin, the worst -4.9 ps). The pass put one delay cell on
each and routed their nets and the boundary scan enables again, with 2,996 markers after the first
iteration (530, 281 and 25 after the next three) and none after the fifth, in 53 minutes of routing at
8 threads. The flow's timing on its extraction reads setup +3.1 ps at SS and functional hold +8.2 ps at
FF. ``signoff run signoff/icterine_soa.toml --only slack,clocks,electrical -j 4`` on that database
(commit 20afdce) passes every slack item:

=========  ==================  ==================  ==================
mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +3.1 / +26.0        +197.9 / +14.4      +234.6 / +8.2
shift      +2,658.5 / +26.0    +2,899.3 / +14.4    +3,033.0 / +7.0
=========  ==================  ==================  ==================

The slack check then failed only on its pending row, which no longer covered a miss and is taken out.
Electrical and clocks are unchanged (30 pins over the slew limit at SS, one clock pin at 74.9 ps at
TT). ``signoff run --only drc,lvs,routing,ir -j 6`` on this database passed IR (worst static drop
0.79% on VDD and 0.81% on VSS) and was stopped at 51 of 708 DRC windows, 40 minutes in, because the
deck would not have ended within the session. DRC has therefore not run on this database.
``signoff run --only lvs,routing -j 8`` then passed both checks on it (LVS 1,260 s, routing 2,342 s,
2.176 m of wire).

``scripts/flat_timing.tcl`` at SS on sign-off's netlist and parasitics of this database and the lane of
c32fc25 (commit 20afdce) gives setup -10.2 ps, still on the reset from ``u_clkrst/lane_rst_n`` to
``u_lane4/u_ctrl/rst_n_q``, hold +6.9 ps and skew across the hierarchy 81.2 ps, against -47.9 ps,
-17.2 ps and 76.6 ps on the route of 350f82f. The hold misses at the SRAM write ports are gone in flat
timing too. At FF it passes, with setup +234.5 ps, hold +4.1 ps and skew 51.9 ps. The clock report
(``scripts/clock_report.tcl``, top only) puts the top's clk_core registers at 595.6 to 690.9 ps and the
lane pins at 340.9 to 395.0 ps at SS, close to the route of 350f82f, and passes at FF. The top's hand-off
views were written again from this database with the commands of ``make handoff-top``.

DRC of the second pass
----------------------

``signoff run signoff/icterine_soa.toml --only drc -j 11`` on the database of the second pass (commit
9903dcb, worktree build) ran the deck on all 708 of its windows in 4,339 s and passed its three items,
with the fakerams taken as their LEF pins. The markers of the 19 rules that stock blocks break too are
not judged.

Third and fourth passes
-----------------------

Commit fc29d01 adds two more passes of ``flow/eco_route.tcl``. Both ran by hand with the committed
script on the database of the second pass, at 4 and then 8 threads.

The third pass (``eco_slew``) lists the nets with a pin above 99% of the slew limit at SS on the flow's
extraction, which named the same 30 pins as sign-off. At 95% the list held 131 nets and at 97% 70, most
of them 40 um nets from HB4 hold cells to SRAM write ports beside the crossbar hotspot, whose slew is
under the limit. Of the 26 nets of the list, the 20 that span more than 40 um got a BUFx12f for the
sinks in the far half of its span. The leaf buffer of ``u_crossbar/bank_q[940]`` moved 65 um to the centre of
its seven sinks, and ``u_clkrst/lane_rst_n`` is clocked from the seventh of the ten delay cells of the
band tap, about 52 ps earlier at SS, for the flat setup miss into lane 4. The router converged in six
iterations (3,265 markers after the first), in 76 minutes of routing at 4 threads.

The repeaters on the wires through the channel between lanes 1 and 2 (about 175 um from the ports at
the north edge to ``u_regblock`` and ``u_clkrst``) were legalized to the ends of the channel, up to 89 um
from their spots, so they only stand beside their drivers. Four pins stayed over the limit, among them
``u_regblock/wire9350/A`` at 0.428 ns, on a net the pass had not edited. The moved leaf put the scan
path from ``u_crossbar/bank_q[940]`` into ``u_crossbar/bank_q[447]/SI`` at -5.2 ps at FF.

The fourth pass (``eco_last``) lists the shift-mode hold endpoints under 8 ps at FF with the case lifted,
as the second pass does, and the functional ones in its own session (23 endpoints, the worst the scan
path above), and gives the four buffers that drive pins above 99% of the limit the kit's largest buffer
(BUFx24). It placed 23 delay cells and routed in seven iterations (3,079 markers after the first), 40
minutes at 8 threads. The flow's timing on each pass's extraction:

=====================================  ==============  ==============  ==============
figure                                 second pass     third pass      fourth pass
=====================================  ==============  ==============  ==============
clk_core setup at SS                   +3.1 ps         +1.2 ps         +0.6 ps
hold at FF                             +8.2 ps         -5.2 ps (1)     +8.2 ps
pins over the slew limit at SS         30              4               3
worst slew at SS                       0.397 ns        0.428 ns        0.380 ns
=====================================  ==============  ==============  ==============

The three pins left are ``u_regblock/wire9350/A`` (0.380 ns), ``u_regblock/wire9353/A`` (0.358 ns) and
``u_clkrst/u_pclk_mux/wire22027/A`` (0.331 ns), each at the end of a channel wire that the largest
buffer does not bring under the limit. Their wire, not their driver, sets their slew, and the
legalizer found no free site for a repeater along the channel, so the fix lies in the floorplan (the
ports' positions, or sites kept free in the channel). Whether the channel's rows are full or blocked was
not traced. The top's final database and GDS are now those of the fourth pass.

``signoff run signoff/icterine_soa.toml -j 14 --record`` on the database of the fourth pass (commit
4039f60, worktree build, the lane of c32fc25, DRC ending last at 3,704 s) ended in SIGNOFF OPEN, with 25 checks passed
and every failure under its pending row. The layout checks pass (DRC on all 708 windows, LVS, routing
with 2.176 m of wire, IR at 1.60%, grid, macros, parasitics), and so do every check of the design and
all 48 slack items:

=========  ==================  ==================  ==================
mode       SS setup / hold     TT setup / hold     FF setup / hold
=========  ==================  ==================  ==================
func       +0.6 / +26.0        +197.6 / +14.9      +234.5 / +8.2
shift      +2,653.0 / +26.0    +2,898.6 / +14.9    +3,033.5 / +8.2
=========  ==================  ==================  ==================

.. code-block:: text

   OPEN  electrical   (3 pins over; worst u_regblock/wire9350/A 0.3804 ns at SS)
   OPEN  clocks       15 of 16 items passed, 2187 s
           fail port_skew/func/SS/clk_core: 0.058024 ns (at most 0.044445),
           u_clkrst/lane_rst_n$_DFF_P_/CLK at 0.5519, mean 0.61; 1 of 2 port registers over
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN icterine_soa (not signed off): 25 passed; open: clocks, electrical, levels, goals

The clock-pin slew of ``u_crossbar/bank_q[940]`` now passes at TT, but the earlier clock of
``u_clkrst/lane_rst_n`` that the third pass gave it breaks the clk_core port-register skew: the
register drives ``scan_out[17]``, and its clock now comes 82 ps earlier than before, against a limit
of 44.4 ps from the mean of the two port registers. The project's clock report puts the top's clk_core
registers at 587.9 to 690.8 ps at SS, so the same move also takes the top's clk_core skew to 102.9 ps,
over its 100 ps. A clock taken from the delay chain nearer to the band's own registers, or a faster
data path to the lanes' ``rst_n`` pins, must replace it.

``make flat-timing``, ``make crossing-report``, ``make div-start-report`` and ``make clock-report``
ran on the same sign-off outputs and the lane's run of c32fc25:

=====================================  ======================  ======================
figure                                 SS                      FF
=====================================  ======================  ======================
flat setup / hold / skew               +0.6 / +6.9 / 83.3 ps   +234.5 / +4.1 / 59.3 ps
worst crossing setup / hold            +77.2 / +19.5 ps        +289.2 / +4.3 ps
``div_start`` setup / hold             +23.1 / +36.0 ps        +292.8 / +17.7 ps
top clk_core registers                 587.9 to 690.8 ps       401.2 to 477.1 ps
top skew clk_core / clk_half / qtr     102.9 / 50.2 / 61.5 ps  75.9 / 43.9 / 43.4 ps
lane pins                              340.8 to 394.9 ps       242.5 to 290.4 ps
lane clk_core registers from the port  661.2 to 713.3 ps       448.6 to 485.8 ps
=====================================  ======================  ======================

Flat timing passes at both corners for the first time: the lane 4 reset path that missed by 10.2 ps
now has +125.0 ps at SS in the top's own timing, and the worst flat setup path is inside the top. The
clock report fails at SS as before on insertion (top clk_core and the lane's registers counted from
the port) and now on the top's clk_core skew. At FF it passes.

Release bars
------------

``signoff run signoff/icterine_soa.toml --release -j 13`` on the database of the fourth ECO pass (commit
9997509, DRC ending last at 3,830 s) ended in SIGNOFF FAIL on the four items of the normal run above,
since a release allows no pending row, and passed the other 26 checks, the record among them (every
main figure within 2% of runs/signoff.csv). The mutant bars pass with 28 of 30 (93.3%) and 16 of 20
(80%) caught by the top's own bench.

.. code-block:: text

   FAIL  electrical   (3 pins over the slew limit)
   FAIL  clocks       (port_skew/func/SS/clk_core 0.058024 ns, at most 0.044445)
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL icterine_soa (not signed off): 26 passed; failed: clocks, electrical, levels, goals

The earlier release run below is that of the route of 350f82f.


``signoff run signoff/icterine_soa.toml --release -j 4`` ran on the routed top of 350f82f at commit
3b370f6 (the flow and the design unchanged since 350f82f) in 13,400 s, most of it the DRC deck at four
jobs (13,317 s). It ended in SIGNOFF FAIL on the same five checks as the normal run, each under its
pending row, since a release allows none:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 3078 s
   FAIL  slack        41 of 48 items passed, 3082 s
   FAIL  clocks       14 of 16 items passed, 3841 s
   PASS  mutants      2 of 2 items passed, 5878 s
   PASS  drc          3 of 3 items passed, 13317 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL icterine_soa (not signed off): 25 passed; failed: slack, clocks, electrical, levels, goals

The mutant bars, which bind on the top's own bench at a release, pass with 28 of 30 (93.3%) and 16 of 20
(80%) caught. Coverage on the top's own bench is 98.7% of lines and 97.6% of branches.

Project checks
--------------

``make own-checks`` ran on the sign-off outputs of this top and of the lane of c32fc25. The floorplan
report on the lane's floorplan database, an older build file in this build folder, fails its SLVT share
(34.03%), and the lane's final database passes it (25.0%).

==============================================  ==============================  ==============
check                                           figure                          limit
==============================================  ==============================  ==============
flat timing, SS: setup / hold / skew            -47.9 / -17.2 / 76.6 ps         0 / 0 / 100 ps
flat timing, FF                                 setup +221.4 ps, then stopped
top clk_core registers, SS / FF                 596.9-691.1 / 411.9-478.7 ps    595 ps
top skew clk_core / clk_half / clk_qtr, SS      94.2 / 50.5 / 68.7 ps           100 ps
lane clock pins, SS / FF                        342.9-397.3 / 244.5-292.5 ps    250 ps
lane clk_core registers, latest pin + lane, SS  663.6-715.7 ps                  595 ps
top SLVT share, all cells / logic cells         15.58% / 24.72%                 28%
widest channel between lanes                    9.972 um                        10 um
top hold buffers                                11,699 (2,932 at SRAM inputs)   five an input
==============================================  ==============================  ==============

The worst flat setup path runs from ``u_clkrst/lane_rst_n`` to ``u_lane4/u_ctrl/rst_n_q``. The clock
report on sign-off's extraction puts the lane pins 46 to 58 ps later than the flow's global routes did
(297 to 339 ps, top_cts.rst). The flat timing run at FF and one of the two crossing report runs were
stopped by the machine running out of memory, with six timing sessions of about 13 GB each side by side.
They have not been repeated.

A run of ``signoff run signoff/icterine_soa.toml --only structure,crossings,rtl`` after the stale
entries were taken out passed all three checks. The pending rows of IR and DRC, under which nothing
failed, are gone as well, so every failure left in the run above is under a pending row.

Layout on the reset mends
-------------------------

The top was built again on the RTL of commit e84cf45 (runs/reset_mends.rst) with 12 threads, on the lane
rebuilt from the same RTL (runs/lane_route.rst, section Rebuild on the reset mends). The floorplan check
(``scripts/check_floorplan.tcl``), run on the first placement of this build (flow of commit 6030ed9),
failed on 13 cells in lane channels, six taps and seven repair buffers in the channel segments of the
north lanes' first row at 396.09 um::

    FAIL: 13 cells in macro halos or lane channels
    check_floorplan: 1 violations

The floorplan had compared that row's edge with the lane's without a tolerance and kept its segments.
Commit 8f2e282 removes them, and the build was run again from the floorplan. Its placement passes the
check (``check_floorplan: clean``, 9,963 scan flops, 2 top chains and 16 lane chains at the scan
outputs).

================ =========== ========================================================================
stage            time (s)    result
================ =========== ========================================================================
synthesis        363
floorplan, grid  38, 56
placement        1,250       WNS -19.2 ps at SS with ideal clocks (4 endpoints)
trees            64, 2,167   clk_core sinks at 595.1 to 773.0 ps at SS on the placement's estimate
hold, 4 passes   480         setup -274.5 ps at SS after the hold passes, on the placement's estimate
global route     2,277       no overflow after 17 extra iterations (27.5 min of global routing), then
                             setup +20.9 ps and hold -14.2 ps (clk_half) at SS
repair on routes 508         setup +16.3 ps and hold +19.9 ps at SS; 24.20% SLVT of logic cells
================ =========== ========================================================================

Global placement diverged near its 370th iteration and fell back to its snapshot of iteration 365, at
10.9% overflow against the 10% at which it stops::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0694376, HPWL increase: 45.9813%.
    [WARNING GPL-0999] Revert to iter:  365 overflow: 0.109 HPWL: 1919819876

Detailed placement then moved cells by up to 76.4 um. The layout after the repair on global routes is in
runs/pictures/icterine_soa_grt_hold.png, with the crossbar's cells dense around the middle of the
spine. The tree stage and the global route took three to
five times as long as in the clean-checkout build of 5695c36 (686 s and 407 s, runs/make_signoff.rst),
while the lane's sign-off run and CI ran beside them on the same cores. Whether the placement that fell back or the load caused the longer
global route was not traced.

The detailed route now runs in two stages (commits 6030ed9, 1b97c72 and e5fbe23): ``route_start`` stops
after the router's iteration ``ROUTE_START_ITERATIONS`` and writes its database, and ``route`` goes on
from those wires, so that the 4 h 25 min of the last top route can be split over two working sessions.
A first stage stopped after iteration 15 was started on this database with 12 threads; its pin access
and iteration 0 took 27 min and left 66,486 violations (62,860 in the route of 3ba71ef), and iteration 1
took longer than 12 min, so it could not end within the session and was stopped. The first stage was
set to end after iteration 3 and run again (3,586 s with 12 threads). Its iterations 0 to 3 ended with
66,486, 22,767, 21,205 and 8,964 violations (62,860, 20,363, 18,940 and 6,430 in the route of 3ba71ef),
and it wrote ``route_start.odb``. The second stage has not run yet. That OpenROAD's router takes
a routed database up again was tried on the ORFS gcd design on asap7 in a scratch folder: stopped after
iteration 1 with 9 violations, its database read again gave 13 violations, which the router kept through
its iterations 0 to 2, and iteration 3 ended with none.

Second route stage
~~~~~~~~~~~~~~~~~~

The second stage (``make top-route`` with 12 threads, flow of commit f40ab2f) read ``route_start.odb``
and stopped at the start of its iteration 0, 5 minutes in, on a pin that had an access point in the
database::

    [ERROR DRT-1231] Pin u_boundary0/xbar_rdata\[87\]$_DFF_P_/SE does not have access point

Every one of the database's 373,220 signal pins of standard cells holds a preferred access point, and
the router's pin access found none without one (``#stdCellPinNoAp = 0``), the same figures as in the
first stage. The post-route ECOs of the 3ba71ef route had stopped in the same way on the scan enables of
``u_boundary5`` and ``u_boundary6``. Commit a277949 runs the second stage with ``flow/route_more.tcl``,
which removes the wires of all 184 scan-enable nets of the top (9,965 pins) before the router starts and
runs it again after any such stop with the wire of the failing pin's net removed, at most eight times.
``flow/route.tcl`` and the first stage are unchanged. The router then passed that point without a stop.

Its iterations 0 to 18, counted from 0 again, ended with 15,012, 9,875, 9,432, 7,830, 6,066, 5,157,
4,342, 3,735, 3,221, 2,363, 1,517, 1,116, 889, 717, 597, 576, 405, 516 and 390 violations, in 2 to 19
minutes each, the later ones the longest. Iteration 0 went up from the first stage's 8,964 with the
scan-enable nets unrouted. From iteration 10 every marker of the router's reports lies in one patch of
about 30 x 50 um at x 390 to 420 um and y 230 to 280 um, beside the east edge of ``u_sb6/u_ram``
(x 360.0 to 393.3 um, y 185.0 to 269.0 um), whose pins face it. Of the 576 markers after iteration 15,
204 are metal spacing, 182 end-of-line keep-out, 105 shorts and 51 end-of-line spacing, on M1 to M4.
In the 30 x 60 um box at x 390 to 420 um and y 230 to 290 um, the first stage's database holds 5,594
crossbar cells (805 um2, 0.14 um2 each on average), 217 cells of the top itself and 26 hold cells. Measured in
10 um tiles of row area, its cells fill 44% to 94%, the fullest beside the SRAM's edge, so the patch is
crowded by pins as much as by cell area: the crossbar's small cells, the SRAM's pin escape and the
wires between them. The tiles
east of the patch, from x 420 um, are 0% to 19% full, and the database has no fence, region or
placement blockage there. The census is from ``runs/probes/route_hotspot.tcl`` (``BOX="390 230 420
290"``) on ``route_start.odb``, a probe that is not part of the flow::

    route_hotspot: u_crossbar                   5594 cells    805.2 um2
    route_hotspot: top-level cells               217 cells     59.7 um2
    route_hotspot: hold cells                     26 cells      2.7 um2
      280 um:   21   32   49   56   18    4
      270 um:   50   67   51   63   10    2
      260 um:    -   57   44   54    3    1
      250 um:    -   66   54   61   19    0
      240 um:    -   82   47   60    6    2
      230 um:    -   94   50   49    4    4
    route_hotspot: columns from x = 380 um

Iterations 19 and 20 ended with 376 and 359 violations, about 10 minutes each, in the same patch. The
full route of 3ba71ef (counted from 0 in one stage, section Repair on global routes above) had its late
markers in the same window beside ``u_sb6`` and ended with 301 after iteration 14 and 97 after
iteration 20, against 597 and 359 after the second stage's iterations 14 and 20 here. At
that pace the route would not have ended within the session, and its database is written only when the
router ends, so the stage was stopped during iteration 21 (3 h 14 min after it started).

Placement trials against the patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The log of the placement of 8f2e282 shows the patch forming in the global placement: its overflow fell
to 20% by iteration 340, stayed there while the wire length fell by a sixth, then diverged, and the
placer went back to its snapshot at 10.9%. No routability or timing-driven round ran. The top's cells
fill about 13% of the free area at placement (11,692 um2 of cells in 89,540 um2 between the macros),
so there is room beside the patch, as the empty tiles east of it show.

Three changes to the top's placement were tried on that build's grid database, each in a working copy
of ``flow/place.tcl`` that was not committed, the first two with 12 threads and the third with 2:

- Two sites of padding on each side of the crossbar's 8,595 cells (``set_placement_padding``) and
  ``global_placement -routability_driven``. The placer ran 12 rounds of cell inflation, its weighted
  congestion going from 2.24 to 1.04, ended above its target, and the placement that followed grew to
  20 times the wire length (4.1e7 um) at over 50% overflow with the density penalty above 1e3. It was
  stopped.
- The padding alone. Global placement went exactly as before (the same overflow at every tenth
  iteration and the same divergence at iteration 370), since the padding binds only the detailed
  placement, and legalization with it left the patch as it was. ``runs/probes/route_hotspot.tcl`` on
  that placement (``BOX="390 230 420 290"``) counts 5,509 crossbar cells in the box, with tiles up to
  84% full beside the SRAM and under 20% east of it::

      route_hotspot: u_crossbar                   5509 cells    791.2 um2
        280 um:   13   29   50   53   17    3
        270 um:   30   63   53   59   11    1
        260 um:    -   53   48   53    3    1
        250 um:    -   60   54   59   16    0
        240 um:    -   74   51   57    7    1
        230 um:    -   84   51   49    3    4

- Two sites of padding on each side of every cell of the top in global placement (``global_placement
  -pad_left 2 -pad_right 2``), which raised the movable area the placer sees from 11,692 to 16,809 um2.
  The overflow stalled again, at 21% to 23% from iteration 340, the placer diverged at iteration 370
  as before and went back to a snapshot at 25%, and the run was stopped there.

The spine holds, in two rows, ten banks ``u_cbN/u_ram`` (fakeram_256x128, 267 connected pins) and
eight ``u_sbN/u_ram`` (fakeram7_256x256 mirrored, 523 connected pins on its east edge), each of the
eight against the east edge of one of the ten. The patch lies in the south row between the east edge of ``u_sb6/u_ram`` (x 393.3
um) and the west edge of ``u_cb8/u_ram`` (x 495.1 um); of the 576 markers after iteration 15, all but
two (at x 280 um, y 350 to 370 um) lay beside it. Why the crossbar gathers at that bank alone was
not traced.

None of the three changes is in the flow. The stall at about 20% overflow survived every change, so
its cause lies outside the crossbar's cell sizes and was not found. It is not what makes the patch,
though. The global placement alone, written before any repair or legalization (a working copy of
``flow/place.tcl`` that stops after ``global_placement``, 3 threads), already puts 5,503 crossbar cells
in the box, at 42% to 61% of the row area in each tile, under the placer's 65% target, with the tiles
east of it at 0% to 13%::

    route_hotspot: u_crossbar                   5503 cells    764.5 um2
      280 um:   12   26   45   53   11    1
      270 um:   29   43   48   60    1    0
      260 um:    -   49   42   52    0    0
      250 um:    -   53   52   61   13    0
      240 um:    -   51   44   59    1    0
      230 um:    -   46   42   46    1    0

Measured in 10 um tiles against the area that the macros leave free (``runs/probes/tile_overflow.tcl``
with ``DENSITY=0.65`` on that database), only 22.6 um2 of the 11,692 um2 of cells lie above 65%
anywhere on the die, so the 10.9% overflow at which the placer stops is
spread over its 0.6 um bins. The patch is as dense as the target allows: the wires pull the crossbar
to the SRAM's pins, and 65% of the area in pin-dense cells is more than the router clears quickly.

A global placement at a 45% target (the same working copy, 3 threads) diverged at iteration 370 as
well, and went back to its snapshot of iteration 255 at 24.8% overflow, before the cells had spread:
the box then held 1,493 crossbar cells, with two tiles at its north-west corner at 248% and 480% of
their row area. So the fall-back to an early snapshot, which every placement here without routability
rounds took at iteration 370, stands between a lower target and a spread crossbar. With the fall-back
turned off (``-disable_revert_if_diverge``, 45% target), the placer stops with an error at the same
iteration::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

At the 45% target with the density penalty rising more slowly (``-max_phi_coef 1.03`` against the
default 1.05, same working copy, 3 threads), the placer did not diverge. It went on to iteration 780
and stopped at its 10% overflow with 1,829,383 um of wire, against 1,919,820 um in the snapshot that
the 65% placement falls back to. The box now holds 2,589 crossbar cells, no tile of it above 39% of its
row area, and the cells have spread into the tiles east of it; 3.6 um2 of cells lie above 45% of the
free area over the whole die (``runs/probes/tile_overflow.tcl`` with ``DENSITY=0.45``)::

    route_hotspot: u_crossbar                   2589 cells    356.0 um2
      290 um:   36   38   38   37   29    1
      280 um:   37   36   38   36   35    7
      270 um:   34   37   38   39   38   16
      260 um:    -   35   37   37   38   15
      250 um:    -    3   15   18   18    4
      240 um:    -    5    2    1    0    0
      230 um:    -    2    1    0    0    0

Commit 1fcd5cf makes the top's global placement 45% with ``-max_phi_coef 1.03`` in
``flow/place.tcl``, for both its first and its incremental call, and the top's build was placed with it
(12 threads, the same global placement to every printed figure). After repair and legalization the box
holds 2,634 crossbar cells, no tile of it above 47% of its row area. The placement's worst setup slack
at SS with ideal clocks is -19.8 ps on 4 endpoints (TNS -48.8 ps), against -19.2 ps before, and
``scripts/check_floorplan.tcl`` passes on it (``check_floorplan: clean``). Whether the patch now
routes faster has not been seen: no stage after placement has run on this placement. Its picture,
with the crossbar's cells spread across the middle of the spine and east past ``u_sb6``, is
runs/pictures/icterine_soa_place_45.png (written by the place stage's ``flow/picture.py``).

.. image:: pictures/icterine_soa_place_45.png
   :width: 400
   :alt: icterine_soa placed at a 45% target

Before that change, the top's build was placed again with the committed ``flow/place.tcl``. That
placement differs from the first in one cell's mirroring (43,001 mirrored against 43,002, wire length
1,957,642.6 um against 1,957,642.7 um after legalization), so even without the change the stages after
placement would have had to run again.
