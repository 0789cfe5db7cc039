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

This release is not signed off. The sign-off runs of both levels end in
SIGNOFF OPEN (runs/lane_route.rst, runs/top_route.rst). The release runs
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
       (c32fc25) and the top (350f82f), neither of them signed off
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

The lane's physical checks pass: its sign-off run on commit c32fc25 ends in
SIGNOFF OPEN, with every check of the layout and the design passing and its
throughput goal the one open item. The top was routed on that lane with the
flow of commit 350f82f, and its sign-off run passes every check of the layout.
The open items, each with its latest figure and run,
are listed in *Icterine-SOA integration notes*, section Open items. In
summary:

- lane: SIGNOFF OPEN on its throughput goal (setup +7.5 ps and hold +4.1 ps
  over all corners and modes, runs/lane_route.rst). Its latest registers are
  318.4 ps (clk_core) and 312.7 ps (clk_half) from its clock pin at SS,
  against the plan's 300 ps.
- top: SIGNOFF OPEN on the route finished by the four post-route ECO passes
  (commits 7cc5573, 7a5a875, 20afdce and fc29d01; full run at 4039f60,
  runs/top_route.rst). Every slack item passes at every corner and mode
  (setup +0.6 ps at SS, hold +8.2 ps at FF), and DRC, LVS, routing and IR
  drop (1.60%) pass. Three pins exceed the slew limit (0.380 ns worst) and
  the clk_core port-register skew is 58.0 ps against 44.4 ps.
- clocks: on sign-off's extraction of that top the top's clk_core registers
  lie at 587.9 to 690.8 ps at SS, against 595 ps, with a skew of 102.9 ps
  against 100 ps, and the lane pins at 340.8 to 394.9 ps against 250 ps. At
  FF every figure is within its budget but the lane pins' plan
  (*Icterine-SOA integration notes*, section Clock insertion and skew).
- flat timing across the hierarchy on that top and the lane of c32fc25
  passes at both corners: setup +0.6 ps at SS and +234.5 ps at FF, hold
  +6.9 ps and +4.1 ps, skew 83.3 and 59.3 ps.
- crossings: every synchronous crossing class is timed, none is cut by an
  exception and none has negative slack, each lane's crossing registers are
  within 78.1 ps of the top's clk_half at SS and 44.9 ps at FF, and every
  ``div_start`` stage meets setup and hold (*Icterine-SOA synchronous
  crossings*).
- throughput: one capture per 328.5 core cycles against 318.75, and 2,628 core
  cycles a lane against 2,550 (bench on 14ed3aa, runs/throughput.rst).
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
- The routed top of 350f82f draws 563.2 mW at TT in its sign-off run.

Commit: (set at tagging)
