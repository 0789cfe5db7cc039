Shift-mode clocks, hold cells and Vt recovery
=============================================

Flow of commit 1dd141a, lane and top built at 6 and 4 to 5 threads. The lane ran from
placement to GDS. The top ran to its hold stage on the lane views of the earlier flow, to try the new
stages, and was then rebuilt on the new lane's views.

Cause
-----

The first sign-off run failed shift-mode hold by 411 ps in the lane and 1,625 ps at the top, and the top's
setup by 1,303 ps through the lane view's clk_half outputs (980 ps from the lane's clock pin). All three
came from one place. In shift mode ``test_mode`` sends each divided tree through its mux's bypass input
(B1), and the tree builder had taken that input for a leaf of the root's tree. The lane's bypass hung on a
leaf behind 19 latency buffers that the builder added, so its clk_half registers were clocked 490 ps after
its clk_core registers in shift mode. The lane's timing view is written with ``test_mode`` high, so the
view carried the same 490 ps on every clk_half output.

::

    u_div/u_half_mux/delaybuf_18_clk_core/Y (BUFx12f_ASAP7_75t_SL)    0.6283
    u_div/u_half_mux/u_mux/Y (AO22x2_ASAP7_75t_R)                     0.6855
    u_ctrl/rst_half$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)                  0.8731
    slack (VIOLATED)                                                  -0.4111

At the top the bypass pins of clk_half and clk_qtr hung on a leaf of the core tree at 1.07 ns, and the
register block's pclk tree was 165 ps long, so in shift mode, where the tester drives pclk with the shift
clock, the family's synchronisers missed hold by 1.6 ns.

Fix
---

- The bypass pins are taken off before the tree is built and hung on the root net with the divider
  registers. Once the trees are balanced, buffers are added in front of each bypass pin until it sees
  the divider path's delay at SS (lane: 168.2 ps against 168.3 ps, four buffers). A first try matched
  before the balance, which then delayed the bypass buffers with the root's and made them 145 ps late.
- At the top, pclk joins the tree balance, so its registers sit with the family's (934 ps at SS after
  the tree, against 910 to 913 ps for the family's clocks).
- The hold stage runs twice, in the functional mode and then in shift mode with the shift SDC. The shift
  pass uses plain buffers only, because it cannot see functional setup. The lane's functional pass keeps
  to the delay cells HB1 and HB2. An HB4 had taken 295 ps of the 356 ps that an input port may use inside
  the lane and failed setup by 161 ps after global routing. The top keeps HB3 and HB4, without which it
  needed 8,405 buffers instead of 5,502.
- After global routing, every SLVT logic cell whose worst output slack is over 200, then 100, then 60 ps
  is swapped for its LVT twin, and a swap is undone where the cell then lies under 20 ps. Clock-tree
  cells stay SLVT.
- Constant bits lose the buffers that synthesis gives each of them and get a tie cell beside each load.
  One tie had driven 24 buffered bits to all ten CB SRAMs, with 2.4 ns of slew at their write-data pins.
  ``test_mode`` now gets its buffer tree like ``scan_en`` (3.0 ns at the lane pins before).
- The top's lanes are placed on place_macro's 0.144 um grid. It had rounded the fourth column up and made
  that channel 10.116 um. All three channels are now 9.972 um.

Results
-------

Lane, hold stage at FF (``hold_func.log``, ``hold.log``). The first column is an earlier run of the same
day, whose bypass buffers were added before the tree balance, which then delayed them by 145 ps, and
which had every delay cell free.

========================================== ==================== ====================
figure                                     first run            final flow
========================================== ==================== ====================
shift-mode latency at FF, max              324.3 ps             286.5 ps
shift-mode hold endpoints before repair    437 (-64.4 ps)       5 (+6.4 ps)
shift-mode hold buffers                    1,533                5
functional hold buffers                    1,086                1,726 (HB1, HB2)
========================================== ==================== ====================

Lane, global route (``grt.log``), Vt recovery:

::

    recover_vt: step 200 ps, 25542 swapped to LVT, 0 undone, worst slack -69.7 ps
    recover_vt: step 100 ps, 8437 swapped to LVT, 0 undone, worst slack -69.7 ps
    recover_vt: step 60 ps, 506 swapped to LVT, 0 undone, worst slack -69.7 ps

The worst slack of -69.7 ps was there before the swaps (a copy of the stage printed it before and after).
It is the output ``sb_we``, whose inverter drives 23.6 fF after the incremental global route. Global
routing had no overflow (M2 55%, M3 55%, M4 21%, M5 14%).

Lane, routed and signed off (``signoff run signoff/soa_lane.toml -j 4 --record``), against the first
full sign-off run of commit 5d48d4e's flow:

========================================== ==================== ====================
figure                                     5d48d4e              1dd141a
========================================== ==================== ====================
SLVT share of the cells (floorplan report) 34.56%               1.10%
utilization (floorplan report)             64.79%               64.67%
router violations after 24 iterations      47                   377
lvs shorts                                 7                    43
setup slack, SS                            -15.4 ps             -109.5 ps
hold slack, func, SS                       -64.9 ps             -72.6 ps
hold slack, shift, SS                      -411 ps (713)        -12.0 ps (1)
data pins over 0.32 ns of slew, SS         46                   118
clk_half ports in the view, SS             980 ps               556 to 615 ps
========================================== ==================== ====================

The clock fixes did what they were meant to do: shift mode now has the functional mode's skew, and the
view's clk_half outputs sit where the lane's own constraints put them. Routing did not. The router's
violations rose at the 19th iteration from 296 to 2,112 and came back down only to 377. The routed
picture shows the upper layers crowded over the lower rows, above the pin band. The flow's own extraction
after routing read setup +83.5 ps at SS, where sign-off reads -109.5 ps on ``u_engine/fold_tag_word`` to
``u_fold/acc_re``. The cause of that gap and of the worse routing was not traced. The lane has 317 more
hold cells than before in the same core, and 113 tie cells in place of as many buffers.

Top, on the earlier lane views (``place.log``, ``hold_func.log``, ``hold.log``):

========================================== ==================== ====================
figure                                     before               after
========================================== ==================== ====================
slew at u_cb0/u_ram/wd_in[120], SS         2.4 ns (routed)      0.5 ps (placed)
slew at u_lane4/test_mode, SS              3.03 ns (routed)     132 ps (placed)
shift-mode hold before repair              -1.6 ns (SS)         -80.1 ps (FF)
functional hold buffers                    3,039                5,502
========================================== ==================== ====================

The top's functional hold buffers rose from 3,039 to 5,502 on the old lane views. The cause was not
traced.

Top, placed on the routed lane's views with the lane ports' exceptions of commit 23f6895: the worst setup
slack at SS with ideal clocks is -286.9 ps on ``u_lane0/reg_cross_q[0]`` to
``u_regression/u_cordic/stage[54]``, against -1,175.8 ps without the exceptions. That path runs through
the CORDIC's whole first stage and needs an RTL change. The exceptions were taken out again in commit
2d6321b: sign-off's exception audit, in the early run on the synthesized top that CI makes, found that
none of the four matches a path. Why the audit sees no path there, where the placed top times them, was
not traced.

Top, rebuilt on the routed lane's views to global route (``make top-gds`` stopped after grt, 5 threads,
with the exceptions above still in its SDC):

========================================== ========================================
figure                                     value
========================================== ========================================
tree, SS: clk_core / clk_half / clk_qtr    912.7 / 913.3 / 912.5 ps mean
pclk tree, SS                              929.4 ps mean (178 ps before)
functional hold buffers                    13,944 (3,938 endpoints, -823.5 ps)
shift-mode hold buffers                    215 (123 endpoints, -57.2 ps)
global route overflow                      0 (M2 22%, M3 19%)
WNS at global route, SS                    clk_qtr -1,025.8, clk_core -477.2, clk_half -427.8 ps
========================================== ========================================

The functional hold repair needed 13,944 buffers, against 5,504 in the make signoff run. The lane's
clk_half outputs now leave the view at their real time (556 to 615 ps from the clock pin at SS instead of
980 ps), so hold paths from the lanes into the SRAMs and the spine that the old views hid are now seen.
The top's registers are also balanced against the lane's estimated insertion (447 ps), where the routed
lane's pins lead its registers by 360 to 391 ps, so every lane-to-top path starts early. Those buffers
then cost setup (811 clk_half endpoints). The top was not routed with this flow. The next step is a
balance on the routed lane's own insertion before the hold repair.
