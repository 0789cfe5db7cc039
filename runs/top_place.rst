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
against pclk. The third placement follows in this record's table once it ends.

=========== ================ ========== ========== =========== ==========
placement   stage reached    WNS (ps)   TNS (ns)   overflow    die (um)
=========== ================ ========== ========== =========== ==========
first       global place     -962       not read   14%         676.9 x 613.5
second      detailed place   -1,016     -12.7      converged   676.9 x 620.2
=========== ================ ========== ========== =========== ==========
