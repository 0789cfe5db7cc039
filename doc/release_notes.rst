Icterine-SOA 1.0 release notes (draft)
======================================

Icterine-SOA is an eight-port subband observation aligner for the
power-amplifier chains. It takes reference and observation
captures on an AXI4-Stream port, estimates each port's delay, gain and 16
subband corrections, and sends the reference samples paired with the aligned
observation on a second AXI4-Stream port. It is configured over APB. The
block is built in ASAP7 as one hard macro, ``icterine_soa``, of 601.506 by
574.830 um, which holds eight copies of the hardened lane ``soa_lane`` and 19
SRAMs and runs on ``clk_core`` at 1.125 GHz.

This release is not signed off. The sign-off run of the lane ends in SIGNOFF
OPEN and that of the top in SIGNOFF OPEN (runs/lane_route.rst,
runs/top_route.rst). The release runs
(``signoff run ... --release``) fail at both levels: the lane's on its mutant
bar and its throughput goal, the top's (commit 9997509) on clocks,
electrical, levels and its throughput goal, with every other check passing.
The open items below stand against it. ``make signoff`` last ran from a clean
checkout at commit 5695c36, before the RTL freeze, and has not been repeated
on the current flow.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - content
   * - RTL
     - ``rtl/``, the top ``icterine_soa`` and the lane ``soa_lane`` at
       ``TAPS`` = 3, with behavioural SRAM models in ``models/``
   * - views
     - written by ``make handoff`` into ``build/handoff/<level>`` for both
       levels: GDS, abstract LEF, Verilog netlist, Liberty timing models and
       SPEF at the slow, typical and fast corners, and the ``func`` and
       ``shift`` constraints, written from the final databases of the lane
       (rebuilt from the RTL of e84cf45) and the top (the chain of c411c1a),
       neither of them signed off
   * - documents
     - *Icterine-SOA specification*, *Icterine-SOA interface*, *Icterine-SOA
       numerics*, the crossing method (``doc/crossings.rst``), the design
       review, *Icterine-SOA integration notes* and the run records in
       ``runs/``
   * - constraints
     - ``constraints/``, both modes of both levels, the flat constraints of
       the project's timing checks and the lane's view constraints
   * - checks
     - the sign-off configuration of each level (``signoff/*.toml``) with its
       pending rows (``signoff/pending``), the twelve runs of the top
       testbench and the lane testbench, the scan shift simulation
       (``tests/scan``), and the project's own checks in ``scripts/``: flat
       timing, clock insertion and skew, floorplan, hold buffers, crossings,
       divider restart and the IR estimate

Status
------

The functional figures of the bench meet their goals on the RTL of commit
a6df155: a delay error of 13 thousandths of a sample against 62.5 and a gain
error of 20 thousandths of a dB against 100 (*Icterine-SOA specification*,
section Targets). All twelve top testbench runs pass (runs/mutants.rst,
section Stage 2 and window saturation), and both levels pass the coverage bar
of 90% of lines and branches (runs/coverage.rst).

The lane's physical checks pass: its sign-off run on commit f9e527c ends in
SIGNOFF OPEN, with every check of the layout and the design passing and its
throughput goal the one open item. The top was routed on that lane and
finished by the post-route ECO passes through ``eco_wire`` (commit c411c1a).
The open items, each with its latest figure and run, are listed in
*Icterine-SOA integration notes*, section Open items. In summary:

- lane: SIGNOFF OPEN on its throughput goal (setup +7.5 ps and hold +4.1 ps
  over all corners and modes, runs/lane_route.rst). Its latest registers are
  318.4 ps (clk_core) and 312.7 ps (clk_half) from its clock pin at SS,
  against the plan's 300 ps.
- top: SIGNOFF OPEN (runs/top_route.rst, section Upper-layer routing of the
  channel wires). Every slack item passes at every corner and mode (setup
  +23.3 ps at SS, hold +6.5 ps), and clocks, DRC, LVS, routing and IR drop
  (1.60%) pass. Two pins exceed the slew limit at SS (0.372 ns worst).
- clocks: on sign-off's extraction of that top the top's clk_core registers
  lie at 613.4 to 689.2 ps at SS, against 595 ps, with a skew of 75.8 ps,
  and the lane pins at 337.4 to 392.3 ps against 250 ps. At FF every figure
  is within its budget.
- flat timing across the hierarchy on that top and lane fails at SS by
  3.2 ps of setup on the lane reset's path into lane 0 (hold +6.9 ps, skew
  99.1 ps) and passes at FF (setup +160.2 ps, hold +2.9 ps, skew 56.0 ps).
- crossings: every synchronous crossing class is timed, none is cut by an
  exception and none has negative slack (worst hold +9.4 ps at SS and +2.9 ps
  at FF), each lane's crossing registers are within 88.3 ps of the top's
  clk_half at SS and 52.3 ps at FF, and every ``div_start`` stage meets setup
  and hold (*Icterine-SOA synchronous crossings*).
- throughput: one capture per 328.5 core cycles against 318.75, and 2,628 core
  cycles a lane against 2,550 (bench on d691754, runs/throughput.rst).
- mutants: ``signoff run --release`` on the lane (commit 44b051b) fails its
  mutant bar with 25 of 30 caught (83.3% against 85%) by the lane's own bench,
  and its throughput goal (runs/lane_route.rst, section Release bars). The
  normal run passes the mutant check, so no row of ``signoff/pending`` can
  hold it.

Known limitations
-----------------

- The SRAMs are fakeram macros with one typical Liberty, derated by 10% at
  every corner. Timing and power that rest on them are estimates.
- The top's timing model relates the AXI ports to ``clk_core``, because
  ``write_timing_model`` drops the ports of a clock generated inside the block.
  The chip should time them against its clk_half with the budgets of the
  integration notes.
- The three SPEF files of a level hold the same extraction, since ASAP7 has one
  RC set.
- The constraint copies source ``/opt/signoff/sdc.tcl`` for their port budgets.
- Shift is the only test mode. There is no capture mode, and ``test_mode``
  high with ``scan_en`` low is neither timed nor verified.
- The chip must restart its dividers on a core edge E + 4k after the edge E
  that samples ``div_start`` (integration notes, section Divider start).
- A packet cut by ``rst_n`` ends without ``tlast``, and the receiver must drop
  it.
- The routed top draws 562.9 mW at TT in its sign-off run, each lane counted
  with the 54.66 mW of its own run.

Commit: (set at tagging)
