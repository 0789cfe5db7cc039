Icterine-SOA integration notes
==============================

Icterine-SOA is delivered as one hard block, ``icterine_soa``, in ASAP7. It
contains eight copies of the hardened lane ``soa_lane`` (``u_lane0`` to
``u_lane7``) and 19 SRAMs. It runs on ``clk_core`` at 1.125 GHz (888.9 ps),
divides it by 2 and by 4 itself, and is configured over APB on ``pclk``. Port
lists, formats, registers and the outcome of resets in mid-transfer are given
in *Icterine-SOA interface*, and the design itself in *Icterine-SOA
specification*.

Both levels have been routed and run through sign-off, and neither has passed
it (the top's latest full sign-off is of commit c411c1a, on the route finished by the post-route ECO
passes through ``eco_wire``). Every measured figure below therefore names the run that made it,
and figures that only the final database can give are marked as such. The
open items are listed in Open items.

Outline and layers
------------------

The die is 601.506 by 574.830 um with the core 2.16 um inside each edge. The
outline follows from ``flow/icterine_soa/floorplan.tcl`` and the macro sizes:

- width: four lanes of 141.804 um and three channels of 9.99 um give 597.186
  um, plus two margins of 2.16 um.
- height: two lane rows of 169.830 um, two gaps of 12.96 um, two SRAM rows of
  84.0 um, a logic band of 30.24 um and a pin band of 6.48 um give 570.30 um,
  rounded up to whole rows of 0.27 um (570.51 um), plus the two margins.

The logic band is the floorplan's minimum of 30 um rounded up to whole rows.
It would grow only if the top's own cells exceeded 55% of the spine area left
beside the SRAMs with that band, about 44,800 um2, against the 11,561 um2 of
the routed top of commit 5695c36 (runs/make_signoff.rst). The same outline is read from ``DIEAREA`` of
the placed floorplan in the build of this document (RTL of ebc8fdb, flow of
commit 2baf9d6 but for ``flow/levels.tcl``, taken at c20e75a), from the floorplan stage's log (``top: ... die 601.51 x
574.83 um``), and as ``die_area_um2`` 345,764 in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - instance
     - placement (floorplan of commit 2baf9d6)
   * - ``u_lane0`` to ``u_lane3``
     - north row, R0, origins x = 2.160, 153.936, 305.712 and 457.488 um,
       y = 396.090 um
   * - ``u_lane4`` to ``u_lane7``
     - south row, MX, same x, y = 2.160 um
   * - north SRAM row
     - ``CB0`` to ``CB4`` and ``SB0`` to ``SB3``, y = 299.136 to 383.136 um
   * - south SRAM row
     - ``CB5`` to ``CB9``, ``SB4`` to ``SB7`` and ``TBL``, y = 184.992 to
       268.992 um

The channels between neighbouring lanes are 9.972 um, since the lanes are
placed on place_macro's 0.144 um grid. The top routes signals on M2 to M7 and
crosses the lanes and SRAMs on M6 and M7. M8 and M9 carry only power, and
the block's M9 straps lie under the chip's bump pads.

Pins
----

The block has 522 signal pins. The 396 AXI pins are on M4 at the west edge,
beside the spine, and the 126 clock, reset, start, test and APB pins are on M5
at the north edge, over the middle of the die. The table below was written by
``scripts/pin_table.tcl`` (commit d855088) from the placed floorplan of the
build named in Outline and layers and from ``constraints/icterine_soa.func.sdc``.
The span is the pin centres' coordinate along the edge (y on the west edge, x
on the north edge). The external delay is the ``func`` mode's input delay of
an input, or output delay of an output, at minimum and maximum.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 6 14 11 30

   * - port
     - dir
     - edge
     - layer
     - span (um)
     - clock
     - external delay
   * - ``m_axis_aln_tid[2:0]``
     - out
     - west
     - M4
     - 265.12 to 265.31
     - clk_half
     - 0 to 890 ps
   * - ``m_axis_aln_tdata[191:0]``
     - out
     - west
     - M4
     - 265.40 to 283.74
     - clk_half
     - 0 to 890 ps
   * - ``m_axis_aln_tvalid``
     - out
     - west
     - M4
     - 283.84
     - clk_half
     - 0 to 890 ps
   * - ``m_axis_aln_tready``
     - in
     - west
     - M4
     - 283.93
     - clk_half
     - 0 to 800 ps
   * - ``m_axis_aln_tlast``
     - out
     - west
     - M4
     - 284.03
     - clk_half
     - 0 to 890 ps
   * - ``s_axis_cap_tid[2:0]``
     - in
     - west
     - M4
     - 287.39 to 287.58
     - clk_half
     - 0 to 800 ps
   * - ``s_axis_cap_tdata[191:0]``
     - in
     - west
     - M4
     - 287.68 to 306.01
     - clk_half
     - 0 to 800 ps
   * - ``s_axis_cap_tvalid``
     - in
     - west
     - M4
     - 306.11
     - clk_half
     - 0 to 800 ps
   * - ``s_axis_cap_tready``
     - out
     - west
     - M4
     - 306.20
     - clk_half
     - 0 to 890 ps
   * - ``s_axis_cap_tlast``
     - in
     - west
     - M4
     - 306.30
     - clk_half
     - 0 to 800 ps
   * - ``scan_in[17,15:0]``
     - in
     - north
     - M5
     - 255.80 to 345.76
     - clk_core
     - 0 to 88.9 ps
   * - ``apb_prdata[31:0]``
     - out
     - north
     - M5
     - 295.74 to 303.52
     - pclk
     - 0 to 4000 ps
   * - ``apb_pwdata[31:0]``
     - in
     - north
     - M5
     - 295.84 to 305.34
     - pclk
     - 0 to 4000 ps
   * - ``scan_out[17,15:0]``
     - out
     - north
     - M5
     - 295.93 to 305.72
     - clk_core
     - 0 to 88.9 ps
   * - ``apb_penable``
     - in
     - north
     - M5
     - 296.12
     - pclk
     - 0 to 4000 ps
   * - ``apb_paddr[11:0]``
     - in
     - north
     - M5
     - 296.80 to 305.82
     - pclk
     - 0 to 4000 ps
   * - ``rst_n``
     - in
     - north
     - M5
     - 296.99
     - clk_core
     - 0 ps, max delay 888.9 ps, no hold
   * - ``apb_pready``
     - out
     - north
     - M5
     - 297.37
     - pclk
     - 0 to 4000 ps
   * - ``presetn``
     - in
     - north
     - M5
     - 298.72
     - pclk
     - 0 ps, max delay 10000 ps, no hold
   * - ``clk_core``
     - in
     - north
     - M5
     - 298.81
     - clk_core root
     - period 888.9 ps
   * - ``apb_pwrite``
     - in
     - north
     - M5
     - 300.54
     - pclk
     - 0 to 4000 ps
   * - ``apb_psel``
     - in
     - north
     - M5
     - 301.79
     - pclk
     - 0 to 4000 ps
   * - ``pclk``
     - in
     - north
     - M5
     - 303.32
     - pclk root
     - period 10000 ps
   * - ``scan_out[16]``
     - out
     - north
     - M5
     - 303.61
     - pclk
     - 0 to 1000 ps
   * - ``irq``
     - out
     - north
     - M5
     - 304.00
     - pclk
     - 0 to 4000 ps
   * - ``apb_pslverr``
     - out
     - north
     - M5
     - 304.09
     - pclk
     - 0 to 4000 ps
   * - ``div_start``
     - in
     - north
     - M5
     - 305.44
     - clk_core
     - 0 to 355.6 ps
   * - ``scan_clk``
     - in
     - north
     - M5
     - 305.53
     - none
     - not constrained
   * - ``test_mode``
     - in
     - north
     - M5
     - 344.70
     - clk_core
     - 0 to 88.9 ps, held at 0
   * - ``scan_in[16]``
     - in
     - north
     - M5
     - 344.89
     - pclk
     - 0 to 1000 ps
   * - ``scan_en``
     - in
     - north
     - M5
     - 344.99
     - clk_core
     - 0 to 88.9 ps, held at 0

The table is regenerated with::

    DESIGN=build/flow/icterine_soa/floorplan.odb OUT=build/checks/pins.rst \
      openroad -no_splash -exit scripts/pin_table.tcl

Every external delay is taken against the block's mean register clock
arrival of its clock (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), which
is where the chip's partners are expected to see the same clock edge. Before
the clock tree, as in the run above, the reference is the ideal clock edge.
The constraints assume every input driven by a ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF. What remains inside the block after the external
delay and the setup uncertainty (for example 924.4 ps for the AXI inputs) is
derived in *Icterine-SOA specification*, section Port budgets.

``rst_n`` and ``presetn`` are asserted asynchronously. Their paths are bounded
to one period of their clock and have no hold check. The scan ports are held
still in ``func`` mode and get 10% of their chain's clock period outside the
block. ``scan_clk`` is a clock only in ``shift`` mode, where every signal port is
timed against it with 6.0 ns of its 10 ns period outside the block (0 ns
minimum), and ``rst_n`` and ``presetn`` are bounded to 10 ns
(``constraints/icterine_soa.shift.sdc``).

Clocks, divider start and reset
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 18 24

   * - clock
     - source
     - period
     - uncertainty setup / hold
     - mode
   * - clk_core
     - port ``clk_core``
     - 888.9 ps
     - 27 / 8 ps
     - ``func``
   * - clk_half
     - ``u_clkrst/u_half_gate/u_icg/GCLK``, edges 1, 2, 5 of clk_core
     - 1,777.8 ps
     - 53.4 / 8 ps
     - ``func``
   * - clk_qtr
     - ``u_clkrst/u_qtr_gate/u_icg/GCLK``, edges 1, 2, 9 of clk_core
     - 3,555.6 ps
     - 106.7 / 8 ps
     - ``func``
   * - pclk
     - port ``pclk``, asynchronous to clk_core
     - 10 ns
     - 300 / 8 ps
     - ``func``
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - 300 / 8 ps
     - ``shift``

The divided clocks are clock gates on the clk_core root, so they rise on
clk_core rising edges and are high for half a core period. Each lane divides
its own ``clk_core`` pin into its clk_half in the same way. The block's AXI
ports run on its clk_half, and the chip's AXI partners run on the chip's
clk_half, so both must be in phase. ``div_start`` sets that phase.

Divider start
~~~~~~~~~~~~~

``div_start`` is sampled on the rising edge of clk_core by
``u_clkrst/div_start_in``. Its input delay is 0 ps minimum and 355.6 ps
maximum (40% of the clk_core period) against clk_core. The pulse must be high
for exactly one clk_core cycle and be issued while ``rst_n`` is low.

If core edge E samples the pulse, all nine dividers (the top's and one in
each lane) restart on edge E + 4, where their phase counters become 0 and
clk_half and clk_qtr rise. The registers on the way are the following
(``rtl/soa_clkrst.sv``, ``rtl/soa_lane_div.sv``).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - core edge
     - top
     - lane
   * - E
     - ``div_start_in`` samples the port
     -
   * - E + 1
     - ``div_start_dist``, which drives the lanes' ``div_start`` pins
     -
   * - E + 2
     - ``restart_stage``
     - ``start_q``
   * - E + 3
     - ``restart``
     - ``restart``
   * - E + 4
     - phase counter at 0, clk_half and clk_qtr rise
     - phase counter at 0, lane clk_half rises

The chip must restart its own dividers on a core edge E + 4k for an integer k.
Its clk_half and clk_qtr then rise on the same core edges as the block's. A
chip that restarts its dividers on the edge that launches the pulse (E - 1)
gets a clk_half 180 degrees from the block's and fails the AXI budgets. The
dividers have no reset and keep running through ``rst_n`` and through scan
shift. A second pulse restarts them again, and the chip must repeat its own
restart under the same rule. A gate-level simulation of the routed netlists
(``make divider-phase``, doc/crossings.rst) showed all nine dividers taking
the new phase on edge E + 4 after each of seven pulses. The timing of the
distribution to the nine restart registers is reported by ``make
div-start-report`` on sign-off's netlists and parasitics (*Icterine-SOA synchronous crossings*,
section Divider restart timing). On the top finished by the ``eco_wire`` pass
of c411c1a every stage meets setup and hold at both corners, the stage to lane
7's restart register with the least setup slack (+81.3 ps at SS). The clock
arrivals at the nine restart registers lie within 64.1 ps of each other at SS
and 42.0 ps at FF.

Reset and start sequence
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the synchronous family of both levels and ``presetn`` the
register block. Both are asserted asynchronously, released through
synchronisers inside the block, and can be asserted alone at any time. The
family leaves reset on a core edge that starts a clk_qtr period, and the
lanes one clk_qtr period later. The chip brings the block up as follows:

1. Start ``clk_core`` and ``pclk`` with ``test_mode`` and ``scan_en`` low and
   with ``rst_n`` and ``presetn`` low.
2. Issue ``div_start`` and restart the chip's dividers under the rule above.
3. Release ``rst_n`` and ``presetn`` at or after edge E + 20, so that both
   have been low together for 4 clk_qtr cycles with the divided clocks
   running. That clears the interrupt events on their way to
   ``INT_STATUS``.
4. Set ``INT_ENABLE`` and ``HOLD`` as needed, and set ``CTRL.enable`` to
   accept captures.

An APB access to a family register shortly after ``rst_n`` is released can
complete with ``apb_pslverr`` high and no effect,
and software repeats it (*Icterine-SOA interface*, section First access after
each reset).

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - clk_core, clk_half, clk_qtr and pclk
   * - ``shift``
     - 1
     - 1
     - every clock root, pclk's included, runs on scan_clk, and the divider
       gates are held open

The values are the case analysis of ``constraints/icterine_soa.func.sdc`` and
``constraints/icterine_soa.shift.sdc``. ``test_mode`` high with ``scan_en``
low is neither timed nor verified and must not be used.

Clock insertion and skew
------------------------

The clock table is measured on the databases of the hand-off views, the
top finished by the ``eco_wire`` pass of commit c411c1a and the lane rebuilt
from the RTL of e84cf45, with sign-off's SPEF of each corner. Neither database
is signed off. Insertion counts from the ``clk_core`` port and is the latest
rising arrival at each register's clock pin, with the constraints' late
derate. Skew is the spread between the latest and the earliest register of a
domain. The sources are ``scripts/clock_report.tcl`` (``make clock-report``),
``scripts/crossing_report.tcl`` (``make crossing-report``, *Icterine-SOA
synchronous crossings*) and ``scripts/flat_timing.tcl`` (``make
flat-timing``), each run on these databases at commit c411c1a
(runs/top_route.rst, section Upper-layer routing of the channel wires); the
lane's figures from its own pin are those of its clock report at 0ac9f31,
on the same lane database. The budgets are those of *Icterine-SOA
specification*, section Clock insertion and skew.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - domain
     - budget
     - SS
     - FF
   * - top clk_core registers
     - insertion 595 ps, skew 100 ps
     - 613.4 to 689.2 ps, mean 662.8, skew 75.8 ps (over budget)
     - 408.8 to 472.0 ps, mean 445.8, skew 63.2 ps
   * - top clk_half registers
     - insertion 714 ps, skew 100 ps
     - 642.1 to 693.2 ps, mean 665.3, skew 51.1 ps
     - 419.1 to 462.1 ps, mean 444.0, skew 43.0 ps
   * - top clk_qtr registers
     - insertion 714 ps, skew 100 ps
     - 632.4 to 681.2 ps, mean 645.9, skew 48.8 ps
     - 416.0 to 449.0 ps, mean 429.0, skew 33.0 ps
   * - SRAM clock pins
     - none of their own
     - 655.9 to 700.4 ps
     - 429.1 to 471.2 ps
   * - lane clock pins
     - plan 250 ps
     - 337.4 to 392.3 ps (over plan)
     - 239.5 to 287.9 ps (over plan)
   * - lane clk_core, from the lane pin
     - plan 300 ps, skew 80 ps
     - 266.3 to 318.4 ps, mean 284.2, skew 52.1 ps
     - 158.2 to 195.4 ps, mean 180.3, skew 37.2 ps
   * - lane clk_half, from the lane pin
     - plan 300 ps, skew 80 ps
     - 280.8 to 312.7 ps, mean 291.6, skew 31.9 ps
     - 165.0 to 197.0 ps, mean 178.8, skew 32.0 ps
   * - lane registers, from the top's port
     - 595 ps (clk_core), 714 ps (clk_half)
     - clk_core 658.6 to 710.7 ps (over budget), clk_half 673.1 to 705.0 ps
     - clk_core 446.1 to 483.3 ps, clk_half 452.9 to 484.9 ps
   * - crossings within the top
     - skew 100 ps
     - 25.7 to 55.5 ps over the six clock pairs
     - 15.8 to 40.4 ps
   * - crossings within a lane
     - skew 100 ps
     - 26.7 ps (clk_core to clk_half), 25.0 ps (back)
     - 30.6 and 29.3 ps
   * - crossing registers, top clk_half and each lane's
     - skew 100 ps
     - 26.9 (lane 3) to 88.3 ps (lane 0)
     - 15.4 (lane 5) to 52.3 ps (lane 4)
   * - registers across the hierarchy
     - skew 100 ps
     - 99.1 ps
     - 56.0 ps

The lane registers from the top's port add the latest lane pin of the corner
to each register's insertion from its own pin, so they are an upper bound.
pclk is asynchronous to the family, has no insertion budget and is not in the
clock report. Each lane's crossing-register skew is given in
*Icterine-SOA synchronous crossings*, section Crossing-register skew.

At SS the top's clk_core registers, the lane pins and the lane registers
counted from the port are over their budgets; the top's clk_core skew is
within it. Every figure at FF is within its budget except the lane pins' plan
of 250 ps. The chip sees the block's clock inputs as one ``clk_core`` pin and
should allow for a latest register at 689.2 ps at SS inside the top and
710.7 ps inside a lane.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.70 V at the
typical corner used for power. Both are pins on the top's M9 straps, which
run north to south over the core: 2.0 um wide, a VDD and a VSS strap in
every 7.2 um with 1.6 um between them (``flow/icterine_soa/pdn.tcl``). The
M8 straps below them are 2.0 um wide at a pitch of 7.1624 um.

Bumps
~~~~~

Sign-off assumes the chip's bumps at the positions below, each a 16 um pad
fed at five points along every M9 strap of its rail under it. The chip's bump
map must put the pads there for the IR figures to hold. The rule is that of
``scripts/bumps.py`` (commit 6cd417b), which wrote the points into the
``[power]`` sources of ``signoff/icterine_soa.toml``. The figures were
printed by ``scripts/bump_table.py signoff/icterine_soa.toml
build/flow/icterine_soa/floorplan.def``, which rebuilds every point from the
rule and found all 2,025 points of each rail equal to the configuration's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - rows
     - 18, at y = 26.470 + 30.302 j um, j = 0 to 17 (last 541.610 um). Rows
       2 and 15 stand on the middle lines of the south and north lane rows
       (87.075 and 481.005 um), where sign-off feeds each lane's current.
   * - columns
     - 20, at x = 12.881 + 30.302 k um, k = 0 to 19 (last 588.625 um)
   * - rail
     - VDD where j + k is even, VSS where it is odd
   * - bumps
     - 180 VDD and 180 VSS, the nearest two 30.3 um apart

IR drop
~~~~~~~

The static IR limit is 3% of the supply per rail, measured from the bump
points, and is shared as 2.5% (17.5 mV) at the top and 0.5% (3.5 mV) inside
the lanes. The drop of the chip's grid and package above the bumps is outside
this budget. Sign-off's IR check and the project's estimate take each SRAM at
3.0 mW for a 256x256, 2.0 mW for a 256x128 and 0.8 mW for the 128x64, 44.8 mW
for the 19 (``macro_mw`` of ``signoff/icterine_soa.toml``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - run
     - VDD
     - VSS
     - limit
   * - sign-off of the routed top, earlier grid (``make signoff``, commit
       5695c36, runs/make_signoff.rst, runs/top_ir.rst)
     - 5.34% (37.4 mV)
     - 5.37% (37.6 mV at ``u_lane3``)
     - 2.5%
   * - estimate on the placed top, present grid of commit 1e379b4
       (``scripts/ir_estimate.tcl`` of commit ff4f36f, runs/top_ir.rst)
     - 9.58 mV (1.37%)
     - 11.17 mV (1.60%)
     - 17.5 mV
   * - sign-off of the routed top, present grid (commit 350f82f,
       runs/top_route.rst)
     -
     - 1.60% (11.2 mV), worst of both nets
     - 2.5%
   * - sign-off of the top finished by ``eco_wire`` (chain of c411c1a,
       runs/top_route.rst)
     - 1.37% (9.6 mV at ``u_lane7``)
     - 1.60% (11.2 mV at ``u_lane3``)
     - 2.5%
   * - sign-off of the routed lane (commit 5d48d4e's flow, runs/signoff.rst)
     - 0.39% (2.7 mV)
     -
     - 0.5%

The estimate takes each lane at 54.6 mW, the lane's sign-off power in
runs/signoff.rst, and the top's own cells at the 71.6 mW that remain of the
block's 553.2 mW. Sign-off of the routed top of 350f82f reads a worst drop of
1.60% (``ir_drop_pct`` in runs/signoff.csv), the same as the estimate's VSS figure.

Total power
~~~~~~~~~~~

The block drew 553.2 mW in the sign-off run of ``make signoff`` on commit
5695c36 (runs/make_signoff.rst, ``power_mw`` in runs/signoff.csv), which
takes the activity of the testbench's sustained workload on the routed
netlist. It divides into the eight lanes at 54.6 mW each (437 mW), the SRAMs
(44.8 mW) and the top's own cells (about 72 mW), as derived in *Icterine-SOA
specification*, section Grid derivation. The routed top of commit 350f82f drew 563.2 mW in its sign-off run, 529.6 mW
of it in the lanes and SRAMs (runs/top_route.rst), and the top finished by
``eco_wire`` (chain of c411c1a) 562.9 mW, 529.9 mW of it in the lanes and
SRAMs.

Scan
----

Only shift is a test mode of the block, and there is no capture mode. Scan is
inserted by the flow (``flow/scan.tcl``). Every flip-flop that synthesis maps
to ``DFFHQN`` becomes an ASAP7 ``SDFH`` scan flop, except those of the
dividers and of the ``div_start`` distribution (``flow/levels.tcl``), and the
flops are stitched into chains at placement and reordered leaf by leaf once
the clock tree is built.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - chain ports
     - registers
     - flops at placement
   * - ``scan_in[2i]``, ``scan_out[2i]``
     - chain 0 of ``u_lane<i>``, i = 0 to 7
     - 7,500
   * - ``scan_in[2i+1]``, ``scan_out[2i+1]``
     - chain 1 of ``u_lane<i>``
     - 7,500
   * - ``scan_in[16]``, ``scan_out[16]``
     - the register block's pclk flops
     - 1,175
   * - ``scan_in[17]``, ``scan_out[17]``
     - the top's other flops
     - 8,933

The counts are the stitch lines of the placement stage logs in the build
named in Outline and layers (``build/flow/<level>/place.log``, RTL of
ebc8fdb). Its ``flow/levels.tcl`` predates commit 09682ec, so chain 17 still
held the ``div_start`` distribution register ``u_clkrst/lane_div_start``. The
netlist of the release has its own counts, which come with its hand-off. That build stitched no lockup latch, because every chain stays on
one clock branch. Where a chain changes branch, the flow puts a ``DLLx1``
lockup latch, transparent while the launching clock is low, and a latch does
not add a shift cycle. The scan flops have only an inverting output, so the
data is inverted at every flop, and a chain with an odd number of flops
returns its input inverted. The scan shift simulation (``tests/scan/run.sh``)
passed on the routed netlists of the first sign-off run, 2 lane chains and 18
top chains after 7,758 shift cycles (runs/signoff.rst).

Shift protocol:

1. Hold ``test_mode`` and ``scan_en`` high. The clock muxes then select
   ``scan_clk`` for every root, the divider gates are held open, and the
   SRAM chip enables are forced low, so shift cannot write an SRAM.
2. Hold the functional inputs, ``clk_core`` included, and pulse ``scan_clk``
   at up to 100 MHz (10 ns period). ``scan_in`` is timed with up to 6.0 ns
   of external delay before the rising edge and ``scan_out`` with up to 6.0
   ns after it (``constraints/icterine_soa.shift.sdc``).
3. Return ``test_mode`` and ``scan_en`` low. Shift leaves the datapath
   registers with shifted data and the dividers in an unknown phase, so the
   block must be brought up again with ``rst_n``, ``presetn`` and
   ``div_start`` as in Reset and start sequence before functional use.

In ``func`` mode the scan ports must be held still. They are timed with 10% of
the clk_core period outside the block (88.9 ps), and chain 16's ports with 10%
of the pclk period (1,000 ps).

Open items
----------

The rows of ``signoff/pending`` are listed below as they concern the chip.
Each is a miss of the last sign-off run of its level, and each stays open until
sign-off passes.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - item
     - latest figure and run
     - what it means for the chip
   * - lane
     - SIGNOFF OPEN at commit f9e527c on the lane rebuilt from the RTL of
       e84cf45: every check of the layout and the design passes (setup +7.5
       ps, hold +4.1 ps over all corners and modes), and the throughput goal
       below is the one open item (runs/lane_route.rst, section Rebuild on the
       reset mends). Its latest registers are 318.4 ps (clk_core) and 312.7 ps
       (clk_half) from the lane pin at SS (clock report, 0ac9f31), against the
       plan's 300 ps.
     - the lane's views in ``build/handoff/soa_lane`` come from this database,
       and the top is built on it
   * - top
     - SIGNOFF OPEN at commit c411c1a on the route of the placement of 1fcd5cf
       finished by the post-route ECO passes through ``eco_wire``: every
       slack item passes at every corner and mode (setup +23.3 ps at SS, hold
       +6.5 ps), and clocks, DRC, LVS, routing and IR (1.60%) pass
       (runs/top_route.rst, section Upper-layer routing of the channel wires)
     - the block meets 1.125 GHz at SS in its own timing, with the lanes'
       views
   * - clock insertion
     - on sign-off's extraction of that top at SS (``scripts/clock_report.tcl``)
       the top's clk_core registers lie at 613.4 to 689.2 ps against 595 ps
       (skew 75.8 ps, within 100 ps), the lane pins at 337.4 to 392.3 ps
       against 250 ps, and the lane's clk_core registers at 658.6 to 710.7 ps
       from the port. At FF every figure is within its limit.
     - the clock table is not yet within its budgets (Clock insertion and
       skew)
   * - top slew
     - 2 pins over 0.32 ns at SS, the worst 0.372 ns at ``wire21404/A`` and
       0.341 ns at ``u_regblock/wire9152/A``, the far ends of two wires of
       about 177 um on M7 through the channel between lanes 1 and 2; at TT
       and FF every pin is within the limit
     - a hold-cell output and an APB input whose transition inside the block
       exceeds the kit's limit at SS
   * - flat timing
     - setup -3.2 ps at SS across the hierarchy, from ``u_clkrst/lane_rst_n``
       to ``u_lane0/u_ctrl/rst_n_q``; hold +6.9 ps and skew 99.1 ps at SS,
       and at FF setup +160.2 ps, hold +2.9 ps and skew 56.0 ps
       (``make flat-timing`` on sign-off's netlists and extraction)
     - the release of the lane reset into lane 0 misses setup by 3.2 ps at
       SS in the flat design, though the top's own timing, which reads the
       lane's view, passes it
   * - levels
     - the lane's run is SIGNOFF OPEN on its throughput goal, so the top
       cannot pass its levels check
     - follows the lane row
   * - throughput goals
     - ``capture_interval_cycles`` 328.5 against 318.75 and
       ``lane_capture_cycles`` 2,628 against 2,550 core cycles (bench on
       d691754, runs/throughput.rst); a schedule that meets both (2,536 and
       317) is not in the design, since its lane did not close
     - the block aligns one capture per 328.5 core cycles, not the 318.75
       scaled from the requirement

On that top, sign-off's DRC, LVS, IR drop (1.60%), routing, crossings and
register equivalence pass. Every synchronous crossing class is timed with no
negative slack in the flat design (*Icterine-SOA synchronous crossings*,
``make crossing-report``: worst crossing hold +9.4 ps at SS and +2.9 ps at FF,
each lane's crossing registers within 88.3 ps of the top's clk_half at SS and
52.3 ps at FF). Flat timing across the hierarchy fails at SS by 3.2 ps on one
path (Open items).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
(``build/flow/<level>/final.odb`` and ``final.gds``) into
``build/handoff/<level>``, for ``soa_lane`` and ``icterine_soa``
(``flow/handoff.mk``, ``flow/handoff.tcl``). ``make handoff-lane`` and ``make
handoff-top`` have run on the final databases of the current RTL: the lane
rebuilt from the RTL of e84cf45 and the top finished by the ``eco_wire`` pass
of commit c411c1a. Neither database is signed off. Each corner is written in an
OpenROAD session of its own, with its log in
``build/flow/<level>/handoff_<corner>.log``, because a timing model written
with several corners loaded takes the slow clock-to-output at every corner.
Pin the thread count, for example ``make handoff THREADS=4``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``<level>.gds``
     - copy of the final GDS (at the top, with the lanes and SRAMs placed)
   * - ``<level>.lef``
     - abstract LEF with signal pins, supply pins and obstructions
   * - ``<level>.v``
     - Verilog netlist of the final database
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model in ``func`` mode at each corner
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics from the flow's extraction (``flow/parasitics.tcl``), which
       follows sign-off's. ASAP7 has one RC set, so the three files hold the
       same extraction.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - copies of the constraints of each mode

The timing models are written from a view SDC without driving cell, derates
or uncertainty, because ``write_timing_model`` would count the driving cell
into every arc and the chip applies its own derates and uncertainty. The
lane's view SDC is ``constraints/soa_lane.view.sdc``. The top's is made at
run time from ``constraints/icterine_soa.func.sdc``
(``build/flow/icterine_soa/handoff_view_<corner>.sdc``). ``write_timing_model``
leaves out every port whose clock is generated inside the block, so the top's
view SDC names ``clk_core`` in place of ``clk_half`` and ``clk_qtr``. The AXI
ports are then related to ``clk_core`` in the model. Timed against the next
``clk_core`` edge, they lose one core period that the block does not need,
because the block samples and launches them only on clk_half edges. The chip
should time the AXI ports against its clk_half with the budgets of the pin
table.

Both SDC copies source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which must be at hand where they are read. The SRAMs are fakeram macros with
a single typical Liberty, derated by 10% in the constraints, and any figure
that rests on them is an estimate.

``HANDOFF_STAGE`` names an earlier database for a trial (for example ``make
handoff-lane HANDOFF_STAGE=place``). Such a level has no wires, so its timing
models rest on placement estimates, and it gets neither SPEF nor GDS. Such
views are not for integration.
