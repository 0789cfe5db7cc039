Icterine-SOA design review
==========================

The plan was reviewed against the requirements alone. Concrete cases were
worked through it step by step, its budgets were recomputed, and only faults
that could be shown with a failing case were kept. Each finding below has a
fix in the specification and a test or run that covers it. The first table
holds the findings on the original plan, the second those on the plan after
its fixes. The bench runs named below all pass with ``signoff run
signoff/icterine_soa.toml --only lock,design,bench`` on commit f68535d at 3
taps.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - The dividers stopped while ``rst_n`` was low, so the clk_half and
       clk_qtr registers with synchronous reset got no clock edge in reset.
       ``tready`` and ``tvalid`` stayed high, a bank stayed owned, and at
       power-up the control outputs stayed unknown.
     - The dividers restart only on ``div_start`` and keep running through
       ``rst_n``. All family domains leave reset on one core edge that starts
       a clk_qtr period.
     - bench run ``rst_mid`` (``rst_n`` alone in mid-traffic, and an access in
       the first cycle after it), the four-state simulation
   * - DR2
     - high
     - The block divided clk_core behind its own reset synchroniser, so its
       clk_half could run 180 degrees from that of its AXI partners. The
       outputs then had -1.1 ps of slack against the 890 ps budget, and a beat
       was sent twice whenever ``tready`` fell.
     - ``div_start`` comes from the chip's clock controller, the pulse that
       starts the chip's dividers, and reaches all nine dividers with the same
       latency, now fixed at 4 core cycles (SR2).
     - all bench runs, whose AXI agents run on a clk_half of the testbench
       started by ``div_start``, and the port constraints of the AXI
       interfaces against clk_half
   * - DR3
     - high
     - Two captures of one port in lanes 0 and 1 left interleaved beat by beat
       under one ``tid``, which AXI4-Stream forbids.
     - The lane writes its synthesized observation into the reference half of
       its ``SB`` bank and sends the packet at one beat per clk_half cycle.
       The arbiter grants whole packets in capture arrival order.
     - ``backtoback``
   * - DR4
     - high
     - The edge windows read 14 words of the other stream through the address
       wrap, which biased the gain by about 1 dB at +6 dB and a phase of pi/2.
       Samples 456 to 511 had no complete windows, and 14 beats were partial.
     - Window m covers samples 8m - (16 x ``TAPS`` - 8) to 8m + 7 of its own
       stream (8m - 40 at 3 taps), with zeros outside. The correlator uses
       full windows only. A packet holds only completely reconstructed pairs,
       reference samples 4 to 467 in 116 beats at 3 taps (SR1).
     - ``accuracy`` with the +6 dB, pi/2 channel and bit-exact packets,
       ``workload``
   * - DR5
     - medium
     - In hold mode software rewrote a port's 32 register halves over about
       1,800 core cycles, and a correction load could pick up half-old and
       half-new entries.
     - The per-port update bit of the first fix was replaced by the staging
       buffer and the ``COMMIT`` copy (SR4).
     - ``hold``
   * - DR6
     - high
     - The subband magnitude falls with delay (0.884 at 4 samples, which made
       the gain read 1.07 dB low), and the subband at the Nyquist edge gave a
       delay error of 0.088 samples at 0.5 samples.
     - Least-squares fit against signed subband frequency f, weighted by
       correlation magnitude, over the subbands with ``|f|`` of at most 5. The
       correlator also sums the observation power, and the gain is the square
       root of the observation power over the reference power, which does not
       fall with delay.
     - ``accuracy`` at delays of -4, -0.5, +0.5 and +4 samples and gains of -6
       and +6 dB, with the delay and gain error figures (largest errors 13
       msamples and 20 mdB on commit f68535d)
   * - DR7
     - medium
     - The regression engine stayed with a lane through its 72-cycle
       correction load, 312 cycles per lane. In a burst of eight captures
       seven lanes waited, and lane 7 took 3,384 cycles.
     - Each correction goes to ``TBL`` and to the lane in the same clk_qtr
       cycle, and a held port reads ``TBL`` in place of the rotation. The
       engine is held for 65 clk_qtr cycles (260 core cycles) a job.
     - ``burst`` with ``lane_capture_cycles``, ``workload``
   * - DR8
     - high
     - The lane's clk_core sinks were planned at 500 ps and its clk_half sinks
       at 620 ps, 120 ps apart at each crossing inside the lane, over the 80
       ps and 100 ps limits.
     - One sink target of 560 ps from the port for all three family clocks at
       both levels. The lane's clk_half tree is shorter by the divider's
       delay.
     - the project's skew scripts on the routed levels (runs/signoff.rst). The
       lane's balance stage meets clk_core and clk_half at 401.3 and 411.7 ps
       at SS, set by the clk_half branch through the divider
       (runs/lane_route.rst); sign-off reads mean arrivals of 413 and 467 ps.
       The top's lane pins arrive at 447 ps, so its groups meet at about
       880 ps (runs/top_cts.rst), over the 595 ps and 714 ps limits, and
       flat timing at SS gives 365.6 ps of skew across the hierarchy against
       100 ps. Open.
   * - DR9
     - high
     - The lane's registers and multipliers alone need at least 4,600 um2 of
       cells, which a 6,000 um2 lane at 62% and a 320 by 380 um die cannot
       hold.
     - The lane and die are derived from the cell area of the first
       synthesis. At 3 taps the lane has 99,657 cells and 13,358 um2, so it
       needs about 21,500 um2 at 62% (about 147 by 147 um), and the die is
       about 620 by 510 um. These are derived, not placed, figures.
     - the run record *TAPS sizing at first synthesis* and the floorplan
       derived from it. Open until placement.
   * - DR10
     - medium
     - Each fakeram input needs about 55 ps of hold. With the SRAMs on a clock
       tree of their own that meant about five buffers an input, some 16,000
       cells beyond the top's 18,000.
     - The SRAM clock pins hang on the register tree after clock tree
       synthesis, up to 40 ps early. Hold buffers are counted apart, and the
       spine's pin channels are sized to hold them.
     - the hold buffer count after the top's clock tree and hold repair
       (scripts/hold_buffers.tcl on the routed top): 3,039 hold buffers, 491
       of them at SRAM inputs and none over five an input, where the first
       tree needed 7,786. Each SRAM is clocked by a buffer of its own beside
       its pin, fed from the nearest leaf's input (runs/top_cts.rst). The
       lane's hold stage inserted 1,385 (runs/lane_route.rst). Met for the
       count; the SRAMs' clock lead has not been measured against 40 ps.
   * - DR11
     - medium
     - At about 1.5 W/mm2 and with each bump modelled as a single point, the
       top's drop scaled to 2.3 to 2.8% against its 2.0% share, while the lane
       used about 0.2% of its 1.0%.
     - The 3% is shared as 0.5% in the lane and 2.5% at the top. Each bump is
       given to sign-off as points on the M9 straps under its pad.
     - sign-off IR at both levels on the routed GDS (runs/signoff.rst): the
       lane drops 0.39% (2.7 mV) against 0.5%, and the top 5.34% on VDD and
       5.37% on VSS against 2.5%, worst over the east lanes (u_lane7,
       u_lane3), with the bumps as points on the M9 straps. Open at the top.

Findings on the fixed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - SR1
     - high
     - The corrections still carried the whole-sample delay. At 4 samples the
       corrections of neighbouring subbands are 90 degrees apart, and the
       synthesis interpolates linearly between subband centres, so the aligned
       observation fell by up to 3 dB midway between centres.
     - The output stage shifts the observation by the fitted whole-sample
       delay when it pairs samples, and the corrections carry only the
       fraction, at most half a sample (0.04 dB midway). A packet holds
       reference samples 4 to 467 (116 beats at 3 taps).
     - bench runs ``accuracy`` and ``workload`` with bit-exact packets, and
       the reconstruction figure of the reference model
   * - SR2
     - high
     - The latency from ``div_start`` to the divider restart was not
       specified. The phase of the block's clk_half against its AXI partners
       then depended on the implementation, and an odd latency puts it 180
       degrees off.
     - The latency is exactly 4 core cycles for all nine dividers, even and a
       multiple of 4, and the chip restarts its dividers 4k cycles from the
       sampling edge. ``div_start`` has a minimum and a maximum input delay.
     - all ten bench runs, because the testbench clocks its AXI agents from a
       divider of its own started by ``div_start``, and the input delays of
       ``div_start`` in the constraints
   * - SR3
     - high
     - After a reset in the middle of a capture the writer counted the rest of
       the interrupted capture as the start of a new one and framed the
       following captures wrongly.
     - The writer starts at word 0 after every ``tlast``. A capture whose
       ``tlast`` is not on beat 128 is discarded with an error, and beats
       after beat 128 are dropped up to the next ``tlast``.
     - bench runs ``rst_mid`` and ``malformed``
   * - SR4
     - medium
     - Rewriting a held port's entries during traffic could still mix two sets
       of corrections, and deferring the port's loads while its update bit was
       set could keep a lane past its cycle budget.
     - Software writes a staging buffer, and ``COMMIT`` copies it into ``TBL``
       in 16 consecutive clk_qtr cycles between loads. A load waits for a copy
       at most 16 clk_qtr cycles (64 core cycles).
     - bench run ``hold``
   * - SR5
     - high
     - The lane registered ``aln_tready``, so it saw a stall one cycle late.
       Used as an ordinary ready at one beat per cycle, a stall either lost a
       beat or sent one twice.
     - ``aln_tready`` is a permission to send. At most 2 beats follow its
       fall, and the arbiter accepts all of them into a skid buffer of four
       beats.
     - bench run ``backpressure``

Findings of the closure
-----------------------

The findings below come from the first full pass through layout and sign-off. Each names the run that
closes it, or the row of signoff/pending that keeps it open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - no.
     - finding
     - fix
     - closed by
   * - CL1
     - Lane-to-top paths were timed as clk_core at the top and missed by
       1,334.5 ps into the CORDIC.
     - Every lane pin meets a top register beside the lane, and the CORDIC's
       input is registered.
     - Open: the boundary registers are fenced beside their lanes' pins
       (placed top of e052c7f, -37.8 ps with ideal clocks, run record *Top
       clock tree*). The routed top of 350f82f misses setup by 11.5 ps at
       SS on one crossbar path and by no lane path (run record *Top route
       and sign-off on the signed-off lane*).
   * - CL2
     - The lane view was written with ``test_mode`` high and with derates,
       and the fast view could carry slow delays.
     - Dividers are clock gates with one clock path in both modes, and each
       view is written in a session of its own without derates or
       uncertainty.
     - Views of the signed-off lane database, one corner a session, written
       by ``make lane-views`` and ``make handoff-lane`` (run record *Lane
       global and detailed routing*, section *Sign-off*). Their use at a
       routed top is open.
   * - CL3
     - The flow read +83.5 ps where sign-off read -109.5 ps on one lane.
     - The flow extracts as sign-off does and reads the SPEF back per corner.
     - Run record *Flow and sign-off timing on one database*: -109.5 ps in both.
   * - CL4
     - Hold was repaired at FF alone and missed at SS.
     - Four hold sessions (both modes at both corners), and a post-route
       hold ECO.
     - Lane: hold +4.1 ps over every corner and mode in sign-off after a
       post-route ECO by Vt swaps (run record *Lane global and detailed
       routing*, sections *Post-route ECO* and *Sign-off*). Top: open,
       -17.4 ps at FF at the SRAM write ports that the lanes drive, which
       were already under zero on global routes. A hold repair at FF on
       global routes (97240a3), once routed, left -21.3 ps at FF on 258
       such ports in the flow's timing (run record *Top route and sign-off
       on the signed-off lane*, section *Repair on global routes*).
   * - CL5
     - The lane's divided branch and the top's trunk were far over the
       clock budget.
     - Divider gates on the clk_core tree, a buffered root at the lane pin,
       a repeated trunk with a non-default rule.
     - Lane: skew 52.1 ps at SS on the signed-off database, latest
       registers 318.4 ps from the pin against 300 ps (run record *Lane
       global and detailed routing*). Top: open, lane pins at 297-339 ps
       against 250 ps with the trees of 9db7d4f, trunks on M6 and M7, on
       global routes (run record *Top clock tree*), and at 342.9-397.3 ps at
       SS on sign-off's extraction of the routed top of 350f82f. Each lane's
       crossing registers lie within 62.6 ps of the top's clk_half at SS and
       31.0 ps at FF (*Icterine-SOA synchronous crossings*).
   * - CL6
     - The balance on placement means left the lanes 150 ps ahead and cost
       13,944 hold buffers.
     - Balance on global routes, a group held once within most of a step.
     - Trial tree of 13cdaa3: four groups within 6 ps of 581 ps. With a tap
       for each half column and one for each lane's boundary registers
       (9db7d4f) the balance settles in 4 rounds at 587 ps, and clk_core,
       clk_half and clk_qtr spread 62, 43 and 38 ps at SS on global
       routes, with 11,714 hold buffers.
   * - CL7
     - Setup repair fixed the worst endpoint only, and Vt recovery cut SLVT
       to 1.1%.
     - Every endpoint is repaired with a margin, and recovery stops at 25%
       SLVT of logic cells.
     - Lane sign-off: 25.0% SLVT of logic cells and setup +7.5 ps over
       every corner (run record *Lane global and detailed routing*).
   * - CL8
     - Records claimed figures beyond their runs.
     - Each figure in the README and the pending list names its run and
       commit.
     - README of this revision, runs/runs.rst.
