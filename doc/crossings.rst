Icterine-SOA synchronous crossings
==================================

Icterine-SOA runs its datapath on three clocks of one family. ``clk_core``
(888.9 ps) comes from the port, and ``clk_half`` and ``clk_qtr`` are made from
it by clock gates that pass one core pulse in two or in four. At the top the
gates are ``u_clkrst/u_half_gate/u_icg`` and ``u_clkrst/u_qtr_gate/u_icg``.
Each lane divides its own ``clk_core`` pin with ``u_div/u_half_gate/u_icg``,
and the flat constraints (``constraints/icterine_soa.flat.sdc``) name that
clock ``clk_half_lane0`` to ``clk_half_lane7``. Every clock of the family rises
on a ``clk_core`` edge, so a path between two of them is timed as a
synchronous path. The constraints set no exception between them.

Synchronous crossings
---------------------

Edge relations
~~~~~~~~~~~~~~

The timer checks setup from the launch edge to the nearest later capture edge
that gives the tightest pair, and hold against the capture edge that coincides
with the launch. With the waveforms of the constraints (``clk_half`` high from
0 to 444.45 ps in a 1,777.8 ps period, ``clk_qtr`` the same in 3,555.6 ps), the
crossings are timed as below. Each setup check spans one period of the faster
clock. A ``clk_core`` launch into ``clk_half``, for example, is checked for
setup from the core edge between two ``clk_half`` edges (888.9 ps), and for
hold from the core edge that coincides with a ``clk_half`` edge (0 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - launch to capture
     - setup launch edge
     - setup capture edge
     - hold launch and capture edge
   * - ``clk_core`` to ``clk_half``
     - 888.9 ps
     - 1,777.8 ps
     - 0 ps
   * - ``clk_half`` to ``clk_core``
     - 0 ps
     - 888.9 ps
     - 0 ps
   * - ``clk_core`` to ``clk_qtr``
     - 2,666.7 ps
     - 3,555.6 ps
     - 0 ps
   * - ``clk_qtr`` to ``clk_core``
     - 0 ps
     - 888.9 ps
     - 0 ps
   * - ``clk_half`` to ``clk_qtr``
     - 1,777.8 ps
     - 3,555.6 ps
     - 0 ps
   * - ``clk_qtr`` to ``clk_half``
     - 0 ps
     - 1,777.8 ps
     - 0 ps
   * - ``clk_half_laneN`` and ``clk_half``, either way
     - 0 ps
     - 1,777.8 ps
     - 0 ps

The setup uncertainty is that of the capturing clock (27 ps for ``clk_core``,
53.4 ps for ``clk_half`` and each ``clk_half_laneN``, 106.7 ps for
``clk_qtr``), so a ``clk_core`` to ``clk_qtr`` path loses 106.7 ps of its one
core period. The hold uncertainty is 8 ps for every clock.

Classes
~~~~~~~

A crossing class is a pair of family clocks with the level of each register
(the top, or one lane). A path that starts or ends at a port is covered by
the port budgets and is only counted. So is a path into the scan input of a
scan flop. Its check stays in place with ``scan_en`` held low, but the path
is only taken in shift mode, which is timed on ``scan_clk``. The report has 42
classes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - paths
   * - ``core_half_top``, ``half_core_top``
     - ``clk_core`` and ``clk_half``, both ends at the top
   * - ``core_qtr_top``, ``qtr_core_top``
     - ``clk_core`` and ``clk_qtr``, both ends at the top
   * - ``half_qtr_top``, ``qtr_half_top``
     - ``clk_half`` and ``clk_qtr``, both ends at the top
   * - ``core_half_laneN``, ``half_core_laneN``
     - ``clk_core`` and ``clk_half_laneN``, both ends in ``u_laneN``
   * - ``core_half_across``
     - ``clk_core`` in a lane to ``clk_half`` at the top, and ``clk_core`` at
       the top to ``clk_half_laneN`` in a lane, all lanes together
   * - ``half_core_across``
     - ``clk_half_laneN`` in a lane to ``clk_core`` at the top, and
       ``clk_half`` at the top to ``clk_core`` in a lane, all lanes together
   * - ``half_qtr_across``, ``qtr_half_across``
     - ``clk_half_laneN`` in a lane and ``clk_qtr`` at the top, all lanes
       together
   * - ``half_half_laneN_top``, ``half_half_top_laneN``
     - ``clk_half_laneN`` in ``u_laneN`` and ``clk_half`` at the top

The four ``across`` classes must be empty. Every lane pin that the top's
logic drives or reads meets a register of its own clock at the top, in the
lane's boundary module (*Icterine-SOA specification*, Port budgets), and the
``sb_*`` pins go to the ``SB`` macro on ``clk_half``, so every path between a
lane and the top stays within ``clk_core`` or joins ``clk_half_laneN`` to
``clk_half``. A path in one of these classes fails the report, and every other
class must have paths. A path between two family clocks that fits no class (a
lane's ``clk_core`` into the top's ``clk_qtr``, for example) is counted in a
list of its own at the end of the report.

Method
~~~~~~

``scripts/crossing_report.tcl`` times the flat design in OpenSTA, one corner a
session. It reads the top's netlist and links the eight lanes from the lane's
netlist, reads the top's SPEF and the lane's SPEF once for each lane, and reads
the flat constraints with propagated clocks, in functional mode. Every net
with a load must have parasitics. Each pair of family clocks is a path group,
and one search over all groups takes the worst setup and the worst hold path
to each endpoint in each group. ``clk_core`` is the only clock of the family
with registers at both levels, so an endpoint of a ``clk_core`` path may be
reached from the top and from a lane, and its worst path shows only one of
them. For each such endpoint the report lists the ``clk_core`` registers in
its fan-in, and where they lie at more than one level it enumerates the 200
worst paths into the endpoint and takes the worst from each level, so that the
endpoint counts in the class of each level. On the routed top of 350f82f, 3,737
endpoints have a ``clk_core`` path and none of them is reached from two levels,
so this branch has not run on the design. An earlier version searched from the
registers of one level at a time; a search that names its start registers
makes the timer search the whole flat design again, and that version did not
end in more than six hours at SS.

For each class the report gives the number of endpoints with a setup check and
with a hold check, the worst setup and hold slack, and for the worst setup
path and the worst hold path the launch and capture clock, the edge used and the clock arrival
at the register (the edge plus the clock network delay). The exceptions of the
constraints are recorded while they are read (``set_false_path``,
``set_multicycle_path``, ``set_max_delay``, ``set_min_delay`` and
``set_clock_groups``), with file and line, and each class lists those whose
``-from`` and ``-to`` allow them to act on it. The launch and capture edges
come from the timer's own path report, and a line of that report that the
script does not know stops the run.

Over every path of the four classes between a lane's ``clk_half_laneN`` and
the top's ``clk_half``, the report takes the difference between the latest
rising clock arrivals at the path's two registers (or the SRAM that a lane's
``sb_*`` pins write), as ``scripts/clock_report.tcl`` takes them. The largest
difference is the lane's crossing-register skew, with a budget of 100 ps
(*Icterine-SOA specification*, section Clock insertion and skew).

The report fails on a class without paths, on a path in an ``across`` class,
on a crossing-register skew over 100 ps,
on a missing or empty netlist or SPEF, on a loaded net without parasitics and
on a report line it cannot read. Slack is printed but not judged, because ``scripts/flat_timing.tcl`` judges
every path between family clocks.

Divider restart
---------------

``div_start`` is sampled at the top by ``u_clkrst/div_start_in`` and passed
on by ``u_clkrst/div_start_dist`` (named ``lane_div_start`` in the netlist,
after the output it drives) to two restart stages in each divider:
``u_clkrst/restart_stage`` and ``u_clkrst/restart`` at the top, and
``u_div/start_q`` and ``u_div/restart`` in each lane. All nine restart
registers therefore take the pulse on the same ``clk_core`` edge, four edges
after the port register.

``scripts/div_start_report.tcl`` reads the flat design as the crossing report
does. It times each stage of the nine chains on ``clk_core``: of the 50
worst setup and hold paths into the stage's register, the worst that starts at
the stage before stands for the stage. It gives, for
every divider, the worst setup and hold slack along its chain, the clock
arrival at its restart register and the data arrival at that register's
input, both counted from the launching ``clk_core`` edge. The spread of each
over the nine dividers follows. The report fails when one of the nine restart
registers or a register of the distribution is not found, or when a stage has
no setup or hold path.

The restart is also simulated at gate level (tests/gatesim/README). ``make
divider-phase`` runs the routed netlists of the top and the lane in Icarus
Verilog on the kit's cell models, with zero delay apart from 10 ps on every
flop output, and writes its log to ``build/checks/divider_phase.log``. The
testbench gives seven pulses on ``div_start``, the first before the resets are
released and the others 125 to 131 ``clk_core`` edges apart, so that the
restarts land on every phase of the running dividers. On every ``clk_core``
edge the ``clk_half`` of each lane must equal the top's ``clk_half_root``. From
the fourth edge after the one that samples a pulse, all nine must also equal
the ``clk_half`` of a testbench divider restarted by the same pulse, and the
top's ``clk_qtr_root`` must be high exactly where that divider's phase returns
to 0. An unknown value on any of these clocks fails the check.

On the routed top of commit 350f82f and the lane of c32fc25, the check passed
with 8,046 clock edges checked (commit 23a5b47, 648 s). After each of the three
pulses that moved ``clk_half``, the nine dividers kept their old phase on the
four edges of the restart window and took the new phase on the fourth edge
after the sampling edge. ``make divider-phase-bad`` gives ``u_lane5`` a lane
whose restart register reads the lane's ``div_start`` pin instead of its first
restart stage, and the check then failed on every lane 5 line and on no other.
The simulation has no timing. The timing of the chain is given by the restart
report.

Running the reports
-------------------

Both reports run on sign-off's netlists and parasitics of the two levels
(``build/signoff/<level>/layout/final.v`` and
``build/signoff/<level>/parasitics/SS.spef`` or ``FF.spef``), at the slow
and the fast corner, with ``make crossing-report`` and ``make
div-start-report``. Their output goes to ``build/checks``, and ``make
crossing-excerpts`` copies each report without its path details into
``runs/crossings``. On synthesized netlists,
with ``DEVELOPMENT=1``, the reports run with ideal clocks and no parasitics,
which checks the classes and the restart chains but gives no figure that
counts.

``make crossing-report-bad`` checks that both reports fail on a bad input,
each for its own reason. The crossing report is given an empty SPEF, a
synthesized lane whose ``clk_half`` no longer reaches its registers, so that
32 classes have no paths, and on synthesized netlists a clock latency of
150 ps on ``clk_half_lane3`` alone (``tests/cases/crossing_skew_bad.sdc``),
which must fail on lane 3's crossing-register skew. The restart report is given a synthesized lane
without its restart register.

Results on the routed top of 350f82f
------------------------------------

Both reports ran at commit 22d249d on sign-off's netlists and SPEF of the
routed top of commit 350f82f and the lane of c32fc25, the databases of the
hand-off views at the time. Neither level is signed off. The excerpts in
``runs/crossings`` are now those of the next section. The crossing report took
about 12 minutes and 13 GB a corner, the restart report about 12 minutes.

Classes
~~~~~~~

Every class that must have paths has them, and the four ``across`` classes
are empty at both corners. Each class has as many endpoints with a hold check
as with a setup check. No exception of the constraints acts on any class: the
eight exceptions (E1 to E8 in the report) cut or bound only ``rst_n``,
``presetn`` and the ``pclk`` crossings. Outside every class are 1,022 paths into
scan inputs and 2 paths from ports. Slack in ps, worst setup and worst hold:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - class
     - endpoints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``core_half_top``
     - 53
     - +73.3
     - +261.6
     - +278.3
     - +187.5
   * - ``half_core_top``
     - 115
     - +213.9
     - +40.9
     - +418.8
     - +4.0
   * - ``core_qtr_top``
     - 1
     - +393.5
     - +135.9
     - +579.7
     - +59.1
   * - ``qtr_core_top``
     - 160
     - +247.9
     - +97.7
     - +571.5
     - +30.9
   * - ``half_qtr_top``
     - 472
     - +776.7
     - +98.7
     - +1,140.5
     - +45.4
   * - ``qtr_half_top``
     - 632
     - +459.1
     - +73.8
     - +1,068.1
     - +31.5
   * - ``core_half_laneN``, each lane
     - 429
     - +290.5 to +290.8
     - +29.9 to +30.0
     - +522.4 to +522.7
     - +7.4 to +7.6
   * - ``half_core_laneN``, each lane
     - 574
     - +126.7 to +126.8
     - +34.4 to +34.7
     - +494.5 to +494.7
     - +14.3 to +14.6
   * - ``half_half_laneN_top``, each lane
     - 558
     - +914.5 to +1,322.0
     - -17.2 (lane 6), -3.1 (lane 4), +22.5 to +101.3 (others)
     - +1,298.8 to +1,431.2
     - -20.3 (lane 6), -18.5 (lane 4), -12.0 (lane 5), +1.8 to +43.8 (others)
   * - ``half_half_top_laneN``, each lane
     - 303
     - +1,045.9 to +1,109.5
     - +142.7 to +222.5
     - +1,223.2 to +1,291.3
     - +37.2 to +76.5

The hold misses are all in the ``half_half_laneN_top`` classes, at the SRAM
write ports of ``u_sb4`` to ``u_sb6``, which the lanes' ``sb_wdata`` registers
drive with no top cell between them. The worst, at SS, runs from
``u_lane6/u_sb_port/sb_wdata[151]`` to ``u_sb6/u_ram/wd_in[151]``: the data
arrives at 706.2 ps, the SRAM clock at 674.1 ps, and the SRAM's hold time is
50 ps. These are the functional hold misses of the top's sign-off run.

The launch and capture edges of the worst paths are those of the table in Edge
relations, at both corners. At SS, for example, the worst ``core_half_top``
setup path launches at the core edge 888.9 ps with its clock at the register
at 1,561.7 ps, and is captured at the ``clk_half`` edge 1,777.8 ps with its
clock at 2,347.5 ps. Each class's edges and arrivals are in the excerpts.

Crossing-register skew
~~~~~~~~~~~~~~~~~~~~~~

The largest difference between the latest clock arrivals at the two ends of a
path between each lane's ``clk_half_laneN`` and the top's ``clk_half``, over
every path of the two classes of the lane, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - SS
     - 62.6
     - 34.2
     - 33.7
     - 41.3
     - 44.2
     - 37.0
     - 18.8
     - 42.8
   * - FF
     - 31.0
     - 18.6
     - 23.1
     - 16.8
     - 14.1
     - 21.9
     - 28.2
     - 29.4

All are within the 100 ps budget. The hold check of the worst path above
compares the launching register's clock on its early arrival (567.0 ps) with
the SRAM's on its late arrival (674.1 ps, less 8.7 ps of common-path
pessimism). Lane 6's largest skew between latest arrivals is 18.8 ps, so most
of the 107.1 ps between the two arrivals of that check comes from the early
and late derates and slews of the two branches, not from skew. The SRAM's hold
time of 50 ps then exceeds what the lane register's clock to output and its
output buffer give.

Divider restart timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - worst setup along the nine chains
     - -1.7 ps (``lane_div_start`` to ``u_lane4/u_div/start_q``)
     - +269.7 ps (the same stage)
   * - worst hold along the nine chains
     - +35.4 ps (``lane_div_start`` to ``restart_stage``)
     - +17.5 ps (the same stage)
   * - clock arrival at the nine restart registers
     - 514.7 to 589.8 ps, spread 75.2 ps
     - 360.6 to 401.9 ps, spread 41.2 ps
   * - data arrival at the nine restart registers
     - spread 70.6 ps
     - spread 48.4 ps

The stage from the top's distribution register to each lane's first restart
stage crosses the spine to the lane, and to lane 4 it misses setup at SS by
1.7 ps. The restart then happens one core period late in lane 4 at SS, which
the gate-level check, having no timing, cannot show. The path is timed by the
flat timing check, which fails on it. Every other stage meets setup and hold
at both corners, and the restart registers' clocks lie within 75.2 ps of each
other, inside the skew budget of 100 ps.

Results on the top after the post-route ECO of 20afdce
------------------------------------------------------

Both reports ran again, at commit c52d990, on sign-off's netlist and SPEF of
the top routed with the flow of 3ba71ef and finished by the post-route ECO
with new cells of commits 7cc5573, 7a5a875 and 20afdce, and on the lane of
c32fc25. These are the databases of the present hand-off views, and neither
is signed off. The excerpts are in ``runs/crossings``.

Both corners pass. Every class that must have paths has them, the four
``across`` classes are empty, and no slack is below zero. The hold misses of
the ``half_half_laneN_top`` classes at the SRAM write ports are gone. Slack in
ps over all classes, and the restart stages:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - worst crossing setup (``core_half_top``)
     - +79.6
     - +290.0
   * - worst crossing hold
     - +19.0 (lane 6 to top)
     - +4.1 (lane 2 to top)
   * - ``div_start`` stages, setup (lane 4 the worst)
     - +25.5
     - +294.1
   * - ``div_start`` stages, hold
     - +34.8
     - +17.2
   * - restart register clock spread
     - 79.1
     - 41.1

The crossing-register skew of each lane, in ps, is within the 100 ps budget:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - SS
     - 77.4
     - 49.3
     - 48.7
     - 53.4
     - 59.0
     - 54.0
     - 32.3
     - 57.3
   * - FF
     - 44.3
     - 25.5
     - 22.5
     - 27.6
     - 25.8
     - 28.9
     - 15.9
     - 30.4

Each lane's figure at SS is 12 to 17 ps above that of the routed top of
350f82f, which is a different route. The cause has not been traced.

Results on the top after the fourth ECO pass
--------------------------------------------

Both reports ran again on sign-off's netlist and SPEF of the top finished by
the third and fourth passes of the post-route ECO (commit fc29d01) and on the
lane of c32fc25. The excerpts in ``runs/crossings`` were written at commit
4039f60. Both corners pass, with every class that must have paths timed, the
four ``across`` classes empty and no slack below zero:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - worst crossing setup (``core_half_top``)
     - +77.2
     - +289.2
   * - worst crossing hold
     - +19.5 (lane 6 to top)
     - +4.3 (lane 2 to top)
   * - ``div_start`` stages, setup (lane 4 the worst)
     - +23.1
     - +292.8
   * - ``div_start`` stages, hold
     - +36.0
     - +17.7
   * - restart register clock spread
     - 81.0
     - 42.0

The crossing-register skew of each lane, in ps, stays within the 100 ps
budget:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - SS
     - 78.1
     - 50.0
     - 48.7
     - 53.4
     - 59.6
     - 54.7
     - 32.3
     - 57.3
   * - FF
     - 44.9
     - 26.1
     - 22.4
     - 27.5
     - 26.4
     - 29.5
     - 15.9
     - 30.3

Results on the top finished by eco_wire
---------------------------------------

Both reports ran again on sign-off's netlist and SPEF of the top of the
current RTL, finished by the post-route ECO passes through ``eco_wire``
(commit c411c1a), and on the lane rebuilt from the RTL of e84cf45. The
excerpts in ``runs/crossings`` were written at commit c411c1a. Both corners
pass, with every class that must have paths timed, the four ``across``
classes empty and no slack below zero:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - worst crossing setup
     - +64.3 (``core_half_top``)
     - +333.2 (``half_core_top``)
   * - worst crossing hold
     - +9.4 (lane 7 to top)
     - +2.9 (lane 5 to top)
   * - ``div_start`` stages, setup (lane 7 the worst at SS, lane 4 at FF)
     - +81.3
     - +365.4
   * - ``div_start`` stages, hold
     - +41.1
     - +16.3
   * - restart register clock spread
     - 64.1
     - 42.0

The crossing-register skew of each lane, in ps, stays within the 100 ps
budget:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - SS
     - 88.3
     - 42.4
     - 35.6
     - 26.9
     - 88.0
     - 37.0
     - 36.3
     - 41.1
   * - FF
     - 51.4
     - 20.1
     - 20.4
     - 25.6
     - 52.3
     - 15.4
     - 18.3
     - 30.8
