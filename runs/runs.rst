Runs
====

Each row is one run of the flow that decided something. DRC counts and overflow are empty where the run did
not reach routing.

=================== =============== ========= ========== =========== ========== ======== ==========
run                 stage reached   WNS (ps)  TNS (ns)   hold (ps)   overflow   DRC      area um2
=================== =============== ========= ========== =========== ========== ======== ==========
lane, 14:55 RTL     place           -657.8    -840.8     +4.2                            18,683
lane, f68535d       place           +14.2     0          +4.3                            14,451
lane, 0e7ccc3       place           +9.7      0          +4.4                            14,507
lane, aecaf45       place           +4.4      0          +4.3                            14,508
top, 15:47 RTL      place (failed)  -962                             14%                 13,200
top, 19cae23        place           -616.8    -4.1       -9.1                            9,665
top, ad746c4        place           +34.6     0          -8.9                            9,665
lane, 5d48d4e       route           -15.4     -0.12      -411        0          47       15,170
top, ce2ac29        route           -1,303    -289.1     -1,625      0          0 (2)    11,343
lane, 5695c36       make signoff    -15.4     -0.12      -411        0          47       15,170
top, 5695c36        make signoff    -1,334.5  -363.3     -1,559      0          0 (2)    11,561
lane, 1dd141a       route           -109.5    -8.62      -72.6       0          377      15,142
top, 23f6895        place           -286.9    -10.2
top, 23f6895        grt             -1,025.8  -224.2     -429.6      0
lane, 9a8e3df       route           +10.3     0          -3.0        0          0        15,738
top, 9a8e3df        cts (trial)
top, 14ed3aa        place           -28.6     -0.04      -63.0                           12,862
top, 1e379b4        place           +18.7     0          -0.2                            12,399
lane, 1ce3e0b       signoff         +7.5      0          +4.1        0          0        15,117
top, e052c7f        place, cts      -37.8     -0.05      -63.0
top, f3957d8        place, cts      -37.8     -0.05      -63.0
top, f3957d8        grt             -76.3     -0.15      +11.1       0
top, 570bf99        grt             +21.4     0          -17.0       0
top, 9db7d4f        grt             +23.3     0          -14.3       0
top, 7dde330        cts (trial)
top, 350f82f        signoff         -11.5     -0.01      -21.7       0          0 (0)    15,479
top, 97240a3        grt_hold        +23.3     0          +19.0
top, 3ba71ef        route, ECO      +3.5      0          -21.3                  0
top, 7a5a875        ECO route       +3.5      0          -6.0                   0
top, 20afdce        ECO patch       +3.1      0          +7.0                   0
top, fc29d01        ECO last        +0.6      0          +8.2                   0        15,650
lane, 66c2c07       ECO             -49.4     -0.054     -11.2                  0
lane, 0ac9f31       signoff         +7.5      0          +4.1        0          0        15,117
top, 8f2e282        place           -19.2     -0.05      +15.7
top, 8f2e282        grt_hold        +16.3     0          +19.9       0
top, f40ab2f        route_start                                      0          8,964
top, a277949        route, stopped                                   0          359
top, 1fcd5cf        place           -19.8     -0.05      +20.9
top, e02a6fb        grt_hold        +21.0     0          +3.6        0
top, 1fef32a        route           -9.8      -0.01                  0          0
top, 83c7dc9        ECO slew        +23.3     0          +7.5                   0
top, 117ab80        signoff         +23.3     0          +6.5        0          0 (0)    15,550
lane, f9e527c       signoff         +7.5      0          +4.1        0          0        15,117
top, c411c1a        ECO wire        +23.3     0          +7.5                   0
top, c411c1a        signoff         +23.3     0          +6.5        0          0 (0)    15,550
=================== =============== ========= ========== =========== ========== ======== ==========

For the placed rows, WNS is the worst setup slack of any clock at SS and hold the worst at FF, both at
placement with ideal clocks. For the routed rows, WNS, TNS and hold are the full sign-off run's worst over
modes and corners (hold in shift mode at SS), overflow is that of global route, and DRC is the router's
count, with the deck's markers in brackets. The records are lane_place.rst, top_place.rst,
taps_sizing.rst, lane_route.rst, top_cts.rst, top_route.rst, signoff.rst, make_signoff.rst and shift_clocks.rst. The
top rows of 23f6895 are its placement, with ideal clocks, and its global route, both on the routed lane
of 1dd141a.

The lane row of 9a8e3df is the flow's own timing on sign-off's extraction at SS after detailed routing,
with the router's count, and its area is the cell area at global placement; its post-route ECO crashed
and it was not signed off (lane_route.rst). The top row of 9a8e3df is the trial tree of commit 13cdaa3
(top_cts.rst), judged by its clock figures alone. The top row of 14ed3aa is the placement of the 50-cycle
regression engine on the lane's tree-stage views, where clk_qtr has +288.5 ps at SS. The three schedule changes at 3 taps are in
throughput.rst.

The lane row of 0ac9f31 is the sign-off run of the lane rebuilt from the mended RTL of e84cf45
(lane_route.rst, section Rebuild on the reset mends). The top rows of 8f2e282 are the top built on that
RTL and lane, at placement (hold at SS, since the hold stage had not run) and after the repair on global
routes, with the flow's timing at SS (top_route.rst, section Layout on the reset mends). The row of
f40ab2f is the first stage of its detailed route, stopped after iteration 3 with the router's count,
and that of a277949 the second stage, stopped during its iteration 21 with the count after iteration 20
(top_route.rst, section Second route stage). The top row of 1fcd5cf is the placement at a 45% target
(top_route.rst, section Placement trials against the patch), with hold at SS as for 8f2e282.

The top row of 1e379b4 is the placed top with the new grid and bump map of runs/top_ir.rst (area without
taps), whose static drop estimate is 9.6 mV on VDD and 11.2 mV on VSS against 17.5 mV.

The lane row of 1ce3e0b is sign-off on the lane of 9a8e3df after the post-route ECO by Vt swaps
(lane_route.rst): its slack and area are sign-off's own (setup and hold over every corner and mode, cell
area of the routed database), and every check of the layout passed.

The top row of e052c7f is the placement with each lane's boundary registers fenced beside its pins, on
the lane's tree-stage views, and its trial tree, judged by its clock figures in top_cts.rst (sinks at
507.2 to 770.8 ps on clk_core and 528.5 to 670.8 ps on clk_half at SS on global routes). Its worst
setup is a lane's scan output over the north lane row and its worst hold a lane's write path into its
SB bank, neither of them in a fenced module.

The top row of f3957d8 is the same placement built on the signed-off lane's final views, with the
spine-tap trees of that commit (top_cts.rst, section Spine taps): sinks at 560.1 to 678.4 ps on clk_core,
597.5 to 645.7 ps on clk_half and 579.8 to 621.5 ps on clk_qtr at SS on global routes, lane pins at
331.3 to 343.1 ps. Its grt row is the global route of the same build after hold repair at both
corners and modes (13,725 hold buffers), with the flow's timing at SS on global routes; its detailed
route was stopped unfinished (top_cts.rst).

The top row of 570bf99 is the same placement with that commit's trees and resistance-aware global route,
in a separate build (top_cts.rst, section Lane boundary taps and upper-layer trunks), after hold repair
(11,714 hold buffers), with the flow's timing at SS on global routes; its hold column is the worst at
SS (clk_half, 31 endpoints), left to the post-route ECO. The row of 9db7d4f is the same with the
trunk's non-default rule on M6 and M7 alone (27 hold endpoints at SS). The trial row of 7dde330 (a branch commit) is
judged by its lane pin arrivals alone (top_cts.rst).

The top row of 350f82f is the full sign-off run on the route of the 9db7d4f trees with that commit's
detailed route (top_route.rst). Its hold is the worst over modes and corners (shift mode at FF), and its
area is the top's own cell area. The top row of 97240a3 is the same grt database after the repair on global routes
of that commit (top_route.rst, section Repair on global routes), with the flow's timing at SS on global
routes. Its route row (3ba71ef) is the same database after the detailed route and the post-route ECO,
with the flow's timing on sign-off's extraction after the ECO; its hold column is the worst at FF.

The top row of 7a5a875 is that database after the ECO with new cells of commits 7cc5573 and 7a5a875
(top_route.rst, section Post-route ECO with new cells), with sign-off's slack over every mode and corner
(``--only slack,clocks,electrical``). Its hold column is the worst, in shift mode at FF. The row of
20afdce is the same after that commit's shift-mode patch, with the same sign-off checks.

The top row of fc29d01 is the same database after the third and fourth passes of that commit
(top_route.rst, section Third and fourth passes), with the full sign-off run, whose DRC count is that of
the deck's judged rules. The lane row of 66c2c07 is the overlapped packet held on the branch thr-lane,
built through the lane's ECO at 8 threads, with the flow's timing at SS on sign-off's extraction
(throughput.rst, section Overlapped packet).

The top rows of e02a6fb, 1fef32a and 83c7dc9 are the placement of 1fcd5cf carried through trees, hold
repair and global route, the two-stage detailed route and the post-route ECO passes through
``eco_slew`` (top_route.rst, section Route of the spread placement), with the flow's timing: at SS on
global routes for grt_hold, with hold at FF in functional mode; on sign-off's extraction at SS for the
route and for the ECO, whose hold column is functional hold at FF. The row of 117ab80 is the full
sign-off run of that final database.

The lane row of f9e527c is the lane's sign-off run on the lane's GDS of that build, with the figures of
0ac9f31. The top rows of c411c1a are the last ECO pass, ``eco_wire``, on the database after ``eco_slew``
(top_route.rst, section Upper-layer routing of the channel wires), with the flow's timing on sign-off's
extraction (setup at SS, functional hold at FF), and the full sign-off run of the final database, whose
hold is the worst over modes and corners (shift mode at FF).
