Full sign-off runs
==================

The first full ``signoff run`` at each level, on the routed GDS of this session's builds (lane from commit
5d48d4e's flow, top from ce2ac29's tree). Both levels are judged in ``func`` and ``shift`` at SS, TT and
FF. Figures are from ``build/signoff/<run>/report.json``; the lane's main figures are recorded in
runs/signoff.csv. Every miss is a row of signoff/pending.

Lane (``signoff run signoff/soa_lane.toml -j 6 --record``, 2,050 s)
-------------------------------------------------------------------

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
