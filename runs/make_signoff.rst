make signoff from a clean checkout
==================================

``make signoff THREADS=8`` ran once in a fresh clone of commit 5695c36, with an empty ``build/``. It
rebuilt both levels from the committed files to GDS, ran ``signoff run`` in full on each level with
``--record``, and then the project's own checks. The lane's run went side by side with the top's build,
which waits for the routed lane's views. The flow in this commit is the one of the first full sign-off
run (runs/signoff.rst), and the lane came out identical to that run's. The top was built for the first
time on the routed lane's views instead of those of its hold stage.

Stage times
-----------

=========== ========== ============
stage       lane (s)   top (s)
=========== ========== ============
synth       237        201
floorplan   22         23
pdn         22         21
place       207        926
tree        265        686
hold        68         91
grt         204        407
route       4,493      2,839
=========== ========== ============

The lane's sign-off run took about 1,600 s and the top's about 4,900 s, of which the deck took 4,866 s.
The whole target took 17,297 s (4 hours 48 minutes) and ended with status 2, since both sign-off runs and
the own checks fail.

Lane
----

``SIGNOFF OPEN soa_lane``: 18 checks pass, and mutants, size, structure, routing, lvs, slack, clocks and
electrical are open under their rows of signoff/pending. Every figure equals the first run's (setup
-15.4 ps, shift-mode hold -411 ps, 47 router violations, 7 shorts, power 54.6 mW, IR 0.39%), so the flow
repeats exactly at a fixed thread count. The mutant check used the bench of that commit (23 of 30).

Top
---

``SIGNOFF FAIL icterine_soa``: 16 checks pass. lvs, macros and record failed only on their pending rows,
which no miss matched any more: the short into u_lane1 and the abstract that differed were both from the
hold-stage lane views, and the run wrote the top's row into runs/signoff.csv. Those rows are removed.

==========================  ========================================  ==========================
figure                      value                                     limit
==========================  ========================================  ==========================
router violations, drc      0, 2 (M4.S.2 at 351.93, 403.01 um)        0
setup slack, func (ps)      -1,334.5 SS, -831.1 TT, -574.2 FF          0
hold slack                  -412.3 ps func SS, -1,559 ps shift SS     0
power                       553.2 mW with the eight lanes
IR drop                     5.34% VDD, 5.37% VSS                      2.5%
mutants                     pass (both draws)                         85%, 70%
own cell area               11,561 um2
==========================  ========================================  ==========================

The setup miss comes from the lane view's clk_half ports, which it times against clk_core (see
runs/shift_clocks.rst). The shift-mode hold miss comes from the pclk tree. Flat timing at SS gave setup -1,018.5 ps, hold -412.5 ps and a
skew across the hierarchy of 304.1 ps (``make flat-timing`` inside the target).

Own checks
----------

================================================ ============================== ==============
check                                            figure                         limit
================================================ ============================== ==============
flat timing, SS: setup / hold / skew             -1,018.5 / -412.5 / 304.1 ps   0 / 0 / 100 ps
flat timing, FF: setup / hold / skew             -260.8 / -300.1 / 193.6 ps     0 / 0 / 100 ps
top clk_core insertion, SS: mean / max           918.3 / 1,272.5 ps             595 ps
top clk_core skew, SS                            450.4 ps                       100 ps
lane registers from the top's port, SS           898.6 ps clk_core, 935.2 ps    595, 714 ps
lane SLVT share                                  34.56%                         28%
top SLVT share (all cells / logic cells)         12.95% / 28.17%                28%
channel between lanes, widest                    10.116 um                      10 um
top hold buffers                                 5,504 (3,336 at SRAM inputs)   five an input
================================================ ============================== ==============

The hold-buffer check passes. The top needed 5,504 hold buffers on the routed lane's views, against 3,039
on the hold-stage views of the first run, most of them at SRAM inputs.
