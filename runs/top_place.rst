Top placement
=============

The top ``icterine_soa`` is placed with the eight lanes as macros, from the lane's abstract and its
timing views, and with the 19 SRAMs in the two spine rows.

First placement
---------------

The first run used the netlist of about 15:47 (109,032 own cells, with the regression engine at 38,110)
in a die of 676.92 x 613.50 um. Global placement diverged and fell back to a snapshot with 14% overflow,
``repair_design`` added 6,346 buffers, and legalization failed on 290 cells. Those were repair buffers on
the long nets from the north-edge pins, placed over the lanes where no row exists. The run was stopped
after 35 minutes without a placed database.

Second placement
----------------

The regression engine was rebuilt around one shared CORDIC (19,829 cells), and the floorplan gained a
band of rows along the north edge for the port buffers of the north pins. An incremental global placement
after ``repair_design`` moves the repair buffers into rows. Global placement converged, ``repair_design``
found 3,083 slew and 110 capacitance violations and inserted 6,543 buffers in 2,791 nets, and detailed
placement moved all 73,420 cells. The placement check then failed::

    [WARNING DPL-0004] Placed in rows check failed (8556).
    [ERROR DPL-0033] detailed placement checks failed.

The 8,556 cells were the endcaps that ``tapcell`` had put on the short row segments inside the channels
between lanes, which also held placement blockages. Setup repair had stopped at -1,016 ps on
``u_regblock/staging[9][13]/SI``, a scan input of the pclk chain whose port ``scan_in[16]`` had its
input delay against clk_core, so the path was timed between clk_core and pclk.

The channels now lose their row segments before the taps go in, and the ports of scan chain 16 are timed
against pclk.

Third placement
---------------

The third run (flow of commit 19cae23 on the netlist of f68535d, lane views of 0e7ccc3, 8 threads,
1,100 s) placed the top in a die of 601.56 x 574.83 um. ``repair_design`` found 2,915 slew and 81
capacitance violations and inserted 5,755 buffers in 2,630 nets, and the placement check passed::

    clock      corner check    WNS (ps)     TNS (ps)    failing
    clk_core   slow   setup      -616.8      -4099.0         18
    clk_core   slow   hold         21.0          0.0          0
    clk_half   slow   setup       281.0          0.0          0
    clk_qtr    slow   setup       558.0          0.0          0
    pclk       slow   setup      5029.8          0.0          0
    clk_qtr    fast   hold         -9.1        -93.5         34

All 18 failing clk_core endpoints are the scan inputs of the south lanes (``u_lane4`` to ``u_lane7``),
reached from ``scan_in[8]`` to ``scan_in[15]`` on the north edge. Each of those nets runs unbuffered
from its port buffer in the north pin band across the north lane row and the spine, about 105 fF with a
slew of 2.3 ns at the lane pin, because no row lies under the lanes. The worst functional clk_core path has
+281 ps. The next run must put repeaters for the south lanes' scan nets in the spine, or place those scan
ports where the spine meets the die edge. The fast-corner clk_qtr hold misses are left to hold repair
after the clock tree.

Fourth and fifth placements
---------------------------

The fourth run (commit ad746c4 without its SDC changes) put a BUFx12f repeater for each scan net of
``u_lane4`` to ``u_lane7`` at the north edge of the spine, which took clk_core to -228.0 ps. The path
then held 533 ps of external delay on ``scan_in[9]`` and about 460 ps of wire and buffers across the die.
Retimed with a 10% budget on the scan ports, which the tester holds still in functional mode, the worst
path became ``u_regression/reg_idx`` into the lanes at -127.1 ps. That net reached the eight lanes with a
2.2 ns slew, because the lanes' views carry no slew limit, so repair had not buffered it.

The fifth run (commit ad746c4: repeaters, 10% scan budgets and a 320 ps slew limit in the SDC, 8 threads,
1,109 s) inserted 7,127 repair buffers in 2,924 nets and met setup at every clock::

    clock      corner check    WNS (ps)     TNS (ps)    failing
    clk_core   slow   setup        34.6          0.0          0
    clk_half   slow   setup       281.0          0.0          0
    clk_qtr    slow   setup       558.0          0.0          0
    pclk       slow   setup      5001.6          0.0          0
    clk_core   fast   hold          4.5          0.0          0
    clk_qtr    fast   hold         -8.9       -108.2         36

The worst clk_core path runs from the capture writer's data register through four repeaters along the
spine into ``u_cb9``, 777 ps against 862. The clk_qtr hold misses at the fast corner, with ideal clocks,
are left to hold repair after the clock tree.

=========== ================ ========== ========== =========== ==========
placement   stage reached    WNS (ps)   TNS (ns)   overflow    die (um)
=========== ================ ========== ========== =========== ==========
first       global place     -962       not read   14%         676.9 x 613.5
second      detailed place   -1,016     -12.7      converged   676.9 x 620.2
third       place            -616.8     -4.1       converged   601.6 x 574.8
fourth      place            -228.0     -1.9       converged   601.6 x 574.8
fifth       place            +34.6      0          converged   601.6 x 574.8
=========== ================ ========== ========== =========== ==========
