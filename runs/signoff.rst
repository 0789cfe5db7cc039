Full sign-off runs
==================

The first full ``signoff run`` at each level, on the routed GDS of this session's builds (lane from commit
5d48d4e's flow, top from ce2ac29's tree). Both levels are judged in ``func`` and ``shift`` at SS, TT and
FF. Figures are from ``build/signoff/<run>/report.json``; the lane's main figures are recorded in
runs/signoff.csv. Every miss is a row of signoff/pending.

Lane (``signoff run signoff/soa_lane.toml -j 6 --record``, about 2,000 s)
-------------------------------------------------------------------------

Verdict FAIL: 19 checks pass; structure, routing, lvs, slack, clocks and electrical fail; mutants and
size are open. A first run (-j 8, 1,630 s) on the same GDS differed only in structure, before bits 63:36
of ``seq_corr_data`` were listed as unread by design.

==========================  ====================================  ==========================
figure                      value                                 limit
==========================  ====================================  ==========================
die                         141.80 x 169.83 um
cell area, utilization      15,170 um2, 65.1% of the core         plan 62% at floorplan
cells placed                104,309 (93,294 logic cells)          84,000 logic cells
router violations           47                                    0
setup slack                 -15.4 ps (func, SS)                   0
hold slack                  -64.9 ps (func, SS), -411 ps (shift)  0
clock arrival, SS           clk_core 413 ps, clk_half 467 ps
power                       54.6 mW (clock 8.0 mW)
IR drop                     0.39% (2.7 mV)                        0.5%
lines / branches covered    97.8% / 95.8%                         90%
mutants caught              23 of 30 (76.7%), control 90%         85%, 70%
==========================  ====================================  ==========================

Passing: lock, design, bench, coverage, gatesim, equiv, rtl, crossings, placement, grid, power, ir, drc
(the deck on 51 of 255 windows, 0 violations), parasitics, corners, constrained, exceptions, sdc, goals.
The lvs check's 7 shorts are the router's; the slack misses are 13 setup endpoints from ``reg_idx[0]``,
4 output paths, 33 functional hold endpoints at SS and 713 shift-mode hold endpoints, which the flow never
repairs since its hold stage loads the functional constraints only. The clock check fails on two lockup
latch clock pins at 76 ps of slew at TT, and electrical on 46 data pins up to 0.547 ns of slew at SS.

Top (``signoff run signoff/icterine_soa.toml -j 8``, patience 3, about 5,300 s)
-------------------------------------------------------------------------------

Verdict FAIL: 17 checks pass; rtl, structure, crossings, macros, ir, drc, lvs, slack, clocks,
electrical, levels and record fail; size is open. The run started before the clock-domain crossings
were listed; ``signoff run --only crossings`` afterwards passes 7 of 8 crossing items, and the rst_n
entry fails on ``family_rst_n``. The drc check took 4,988 s of the run on 708 of 3,538 windows.

==========================  ====================================  ==========================
figure                      value                                 limit
==========================  ====================================  ==========================
die                         601.51 x 574.83 um
own cell area               11,343 um2, 78,189 placed cells
router violations, drc      0, 2 (M4.S.2 by u_lane2's pin edge)   0
setup slack, func           -1,303 ps SS, -822 ps TT, -572 ps FF  0
hold slack                  -468 ps func SS, -1,625 ps shift SS   0
mean clock arrival, SS      clk_core 920 ps, clk_half 885 ps,
                            clk_qtr 848 ps, pclk 180 ps
power                       552.8 mW with the eight lanes
IR drop                     5.34% VDD, 5.37% VSS                  2.5%
lines / branches covered    98.6% / 97.7%                         90%
mutants caught              90% (all), 80% (control)              85%, 70%
==========================  ====================================  ==========================

Passing: lock, design, bench, coverage, mutants, gatesim, equiv, placement, grid, routing, power,
parasitics, corners, constrained, exceptions, sdc, goals. The lvs short runs into ``u_lane1``, and the
macros check finds that the routed lane's abstract differs from the hold-stage abstract that the top was
built with. The setup misses start at lane outputs timed by the lane's view (``reg_cross_q`` at 980 ps
after the lane's clock pin); flat timing, which sees the lanes' own clk_half, gives -671.6 ps at SS
instead (scripts/README, ``make flat-timing``).

The project's own checks on these builds (``make flat-timing clock-report floorplan-report
hold-buffers``; output in build/checks):

==============================================  ===========================  =================
figure                                          value                        limit
==============================================  ===========================  =================
flat setup / hold slack, SS                     -671.6 / -468.2 ps           0
flat setup / hold slack, FF                     -414.0 / -348.1 ps           0
skew across the hierarchy, SS / FF              365.6 / 246.7 ps             100 ps
top clk_core insertion at SS, mean / max        979.7 / 1,405.5 ps           595 ps
top clk_half, clk_qtr insertion max at SS       1,052.4, 1,037.3 ps          714 ps
lane clk_core, clk_half from the top port, SS   881.8, 918.4 ps max          595, 714 ps
lane pin arrival at SS                          359.8 to 390.6 ps
SRAM clock pin arrival at SS                    912.6 to 1,123.9 ps
top skew clk_core / clk_half / clk_qtr, SS      519.7, 147.0, 154.2 ps       100 ps
lane SLVT share                                 34.56%                       28%
top SLVT share                                  13.18%                       28%
lane utilization (routed)                       64.79%                       at least 61%
channel between lanes                           10.116 um                    10 um
top hold buffers                                3,039, 491 at SRAM inputs    five an input
==============================================  ===========================  =================

The scan shift simulation (``tests/scan/run.sh``) passes on both routed netlists: 2 lane chains and 18
top chains after 7,758 shift cycles.
