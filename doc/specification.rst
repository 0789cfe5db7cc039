Icterine-SOA specification
==========================

Icterine-SOA aligns observation captures of eight power-amplifier chains to
their reference samples. A capture holds 512 reference and 512 observation
samples (12-bit I/Q). It arrives on an AXI4-Stream port, is stored in one of
ten capture banks and is handed to one of eight identical lanes. The lane
splits both streams into 16 subbands, correlates them per subband and keeps
the subband samples in a subband bank of its own. A shared regression engine
turns the correlations into a delay, a gain and 16 complex corrections for the
capture's port. The lane applies the corrections, rebuilds the observation
with its synthesis bank and sends the reference samples paired with the
aligned observation as one packet. Packets leave in the order in which their
captures arrived.

The block is built in ASAP7 with a 1.125 GHz main clock and is signed off at
the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF). It holds 19
SRAMs. The lane is hardened once and placed eight times. The requirements plan
about 242,000 placed cells, but the first synthesis gives 99,657 cells for one
lane. The eight lanes alone then hold about 797,000 cells, 3.3 times that
figure (see Derivation of sizes and margins).

Port widths, packet formats and the register map are given in *Icterine-SOA
interface*. The integer arithmetic of the datapath is defined by the reference
model and described in *Icterine-SOA numerics*, which the RTL follows bit for
bit.

Function
--------

The lane's analysis bank is a 16-path, twice-oversampled polyphase filter bank
(decimation by 8) followed by a 16-point FFT. Its prototype has 16 x ``TAPS``
taps and triangular subband responses. The synthesis bank therefore
interpolates the gains applied to the subbands linearly between the subband
centres (An Efficient Frequency Domain Equalization Method for
Channelizer-Based Software Defined Radios, Section III). The same engine runs
the synthesis bank with the inverse FFT once the corrections are known.

The correlator sums, per subband, the product of reference and conjugate
observation over the windows that lie wholly inside the capture. Over the same
windows it sums the reference power and the observation power of each pair of
neighbouring subbands. The regression engine takes phase and magnitude of each
cross sum by CORDIC, fits a line to the unwrapped phases of the subbands whose
signed frequency f has ``|f|`` of at most 5, weighted by magnitude, and reads
the delay from its slope. The gain is the square root of the observation power
over the reference power, each totalled over all subbands. It keeps no loss
from the decorrelation of the subbands at large delays and needs no correction
table.

The whole-sample part of the delay (``D_int``, -4 to +4) is not put into the
corrections. A delay of 4 samples turns the corrections of neighbouring
subbands, whose centres are 2 x pi / 16 apart, by 90 degrees. Linear
interpolation between two unit phasors 90 degrees apart falls to 0.707 of
their magnitude midway, a loss of 3 dB. The output stage therefore applies
``D_int`` as a shift when it pairs samples, and the corrections carry only the
remaining fraction of at most half a sample. At half a sample neighbouring
corrections differ by 11.25 degrees and the midway loss is 0.04 dB.

Packet pair i (0 to ``N_PAIRS`` - 1) holds reference sample n = 4 + i and
synthesized observation sample n + ``D_int``. The offset of 4 keeps all paired
observation samples inside the completely reconstructed range for any
``D_int``.

Parameters
~~~~~~~~~~

``TAPS`` sets the taps per polyphase path. It is accepted from 3 to 6 and is
set to 3 in the package ``soa_config_pkg``, the value whose lane size lies
nearest the planned one (run record *TAPS sizing at first synthesis*). The
lanes take it from the package, and ``icterine_soa`` stops elaboration when its
own parameter differs. The figures in this document are for 3 taps unless a
table says otherwise.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - TAPS 3
     - TAPS 4
     - TAPS 5
     - TAPS 6
   * - window (samples)
     - 16 x TAPS
     - 48
     - 64
     - 80
     - 96
   * - window (bank words)
     - 4 x TAPS
     - 12
     - 16
     - 20
     - 24
   * - first full window ``MFULL``
     - 2 x TAPS - 1
     - 5
     - 7
     - 9
     - 11
   * - complete samples ``N_COMPLETE``
     - 520 - 16 x TAPS
     - 472
     - 456
     - 440
     - 424
   * - packet pairs ``N_PAIRS``
     - 512 - 16 x TAPS
     - 464
     - 448
     - 432
     - 416
   * - packet beats ``N_BEATS``
     - N_PAIRS / 4
     - 116
     - 112
     - 108
     - 104

Units
-----

The top level (``icterine_soa``) contains the units below, the 19 SRAMs and
the eight lanes ``u_lane0`` to ``u_lane7``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - module
     - clock
     - function
   * - ``soa_clkrst``
     - clk_core
     - test clock muxes of the core and register-block roots, the top's divide-by-2 and divide-by-4 clock gates, distribution
       of ``div_start`` to all nine dividers, reset synchroniser and the reset
       register of each domain
   * - ``soa_cap_writer``
     - clk_half in, clk_core out
     - takes one 192-bit beat per clk_half cycle and writes its reference word
       and its observation word into the capture's bank in two clk_core
       cycles, checks the framing of each capture
   * - ``soa_sequencer``
     - clk_qtr
     - bank states (free, filling, full, owned), assignment of full banks to
       free lanes in arrival order, regression order, output order
   * - ``soa_crossbar``
     - clk_core
     - ten 96-bit bank read paths to eight lanes, with the bank address muxes,
       a register behind each bank and a 10:1 mux for each lane
   * - ``soa_regression``
     - clk_qtr
     - phase and magnitude, weighted least-squares fit, gain, corrections,
       ``TBL`` writes, hold mode and the staging copy. One CORDIC of three
       stages serves both vectoring and rotation, six multipliers form the
       fit products, and two dividers (4 and 5 quotient bits per cycle) and
       one square root give the fit and the gain. The selected lane's sums
       are registered before the CORDIC, and the sums of index 0 are taken in
       the cycle of ``job_valid``. A job takes 50 clk_qtr cycles (200 core
       cycles) from ``job_valid`` to the 16th correction
       (``tests/unit/regression/run.sh`` on commit a6df155).
   * - ``soa_out_arbiter``
     - clk_half
     - grants one lane for a whole packet in capture arrival order, holds a
       skid buffer of five beats and adds the port tag
   * - ``soa_lane_boundary``
     - clk_core, clk_half
     - the registers at one lane's pins (``u_boundary0`` to ``u_boundary7``),
       placed beside the lane: the crossbar's read data register, the
       sequencer's start and correction registers, the sum index, the
       arbiter's permission, and a register on every lane output that the top
       reads
   * - ``soa_regblock``
     - pclk
     - APB slave, registers, request and acknowledge handshake into clk_qtr,
       staging buffer, interrupt
   * - ``soa_sram_cb``, ``soa_sram_sb``, ``soa_sram_tbl``
     -
     - SRAM wrappers
   * - ``soa_clock_gate``, ``soa_sync2``, ``soa_clock_mux``
     -
     - wrappers of the clock gate, the two-flop synchroniser and the clock mux

The lane (``soa_lane``) contains the units below. The analysis and the
synthesis do not run at the same time and share the engine's multipliers. For
the same reason the correlator and the corrector share one set of eight 16x16
multipliers.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - clock
     - function
   * - window fetch
     - clk_core
     - one crossbar address per cycle. The window of each filter output is
       fetched again. Window m covers samples 8m - (16 x TAPS - 8) to 8m + 7
       of its own stream, and words outside the stream's 128 are not fetched
       but given as zero
   * - engine (``soa_engine``)
     - clk_core
     - polyphase filter and 16-point FFT. Analysis runs four complex by real
       products per cycle and is bound by the fetch. Synthesis runs eight per
       cycle with the inverse FFT
   * - correlator
     - clk_core
     - one subband per core cycle over windows ``MFULL`` to 63. It sums, per
       subband, reference times conjugate observation and, per pair of
       subbands, the reference power and the observation power. The sums are
       read out on clk_half.
   * - subband port
     - clk_half
     - writes and reads the lane's ``SB`` bank at the top. During the wait
       for the corrections it copies the reference words of the packet from
       the capture bank, read over the crossbar, into ``SB`` words 64 and up.
       During the synthesis the observation subband reads take every second
       cycle, a synthesized word is written in the next cycle that no read
       takes, and the output stage's reads take the cycles that are left.
   * - corrector
     - clk_half, clk_core
     - holds the 16 corrections received for the capture and multiplies the
       observation subbands before synthesis
   * - output stage
     - clk_half
     - writes the synthesized observation into the reference half of the
       ``SB`` bank and sends the packet at one beat per clk_half cycle,
       reading both the synthesized observation and the staged reference
       samples from the ``SB`` bank. It reads the packet's first two
       observation words in free cycles during the synthesis, each after its
       write, and starts the reference reads in the cycle after the last
       synthesized word has gone to the bank
   * - lane divider
     - clk_core
     - the lane's clk_half, restarted by the registered ``div_start``

Memories
--------

Each SRAM sits behind a wrapper of the project, and behavioural models written
for the project stand in for the macros in simulation. Figures that rest on
the fakeram views (one typical Liberty, derated by 10%) are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 10 48

   * - name
     - macro
     - count
     - clock
     - contents
   * - ``CB0`` to ``CB9`` (``u_cb0`` to ``u_cb9``)
     - ``fakeram_256x128``
     - 10
     - clk_core
     - one capture. Word w (0 to 127) holds reference samples 4w to 4w + 3 and
       word 128 + w observation samples 4w to 4w + 3, both in bits 95:0 in the
       beat's sample format. Bits 127:96 are written as zero and never read.
   * - ``SB0`` to ``SB7`` (``u_sb0`` to ``u_sb7``)
     - ``fakeram7_256x256``
     - 8
     - clk_half
     - subband samples of lane i. Eight 32-bit samples ({Q, I}, 16 bits each)
       to a word. Stream s (0 reference, 1 observation), window m and subband
       k sit at word 128s + 2m + (k >> 3), bits 32 x (k & 7) + 31 to 32 x (k &
       7). Once correlation is done, the reference half holds the synthesized
       observation, sample n in word n >> 3, slot n & 7 (words 0 to 58 at 3
       taps), and the packet's reference samples 4 to 467, eight to a word,
       in words 64 to 121 (64 + ``N_BEATS`` / 2 - 1) in the capture's 24-bit
       sample format, bits 191:0.
   * - ``TBL`` (``u_tbl``)
     - ``fakeram7_128x64``
     - 1
     - clk_qtr
     - 16 corrections for each of the 8 ports, entry 16 x port + subband
       (format in *Icterine-SOA interface*, section Correction entries)

The macro inside each wrapper is ``u_ram``, which gives macro paths such as
``u_cb3/u_ram``. Read data is valid on the cycle after the edge that captured
the address with ``ce`` high and ``we`` low. A write replaces the whole word.
Read data while ``ce`` is low is not used by any logic.

Ten capture banks let eight lanes each hold a capture while the writer fills a
ninth and a tenth waits for a lane. Each bank is read by at most one lane at a
time (the lane it is assigned to), and the writer writes only a bank in state
filling. A bank has at most one requester at a time.

Clocks
------

clk_core, clk_half and clk_qtr form one synchronous family. All paths between
them are timed single-cycle in functional mode at both corners, and no
multicycle path is planned. One that is added later needs a written reason and
a proof or testbench assertion. pclk is asynchronous to the family and meets
it only in the register block's handshake and in two-flop synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 16 30

   * - clock
     - source
     - period
     - uncertainty setup / hold
     - domains
   * - clk_core
     - port ``clk_core``, north edge
     - 888.9 ps
     - 27 / 8 ps
     - capture banks, crossbar, writer output, lane fetch, engine,
       correlator and shared multipliers
   * - clk_half
     - divide-by-2 at the top and in each lane
     - 1,777.8 ps
     - 53.4 / 8 ps
     - AXI ports, ``SB`` banks, output arbiter, lane subband port,
       corrector and output stage, readout of the correlation sums
   * - clk_qtr
     - divide-by-4 at the top only
     - 3,555.6 ps
     - 106.7 / 8 ps
     - sequencer, regression engine, ``TBL``, family side of the register
       block
   * - pclk
     - port ``pclk``, north edge
     - 10 ns
     - 300 / 8 ps
     - register block
   * - scan_clk
     - port ``scan_clk``, north edge
     - 10 ns
     - 300 / 8 ps
     - all registers in shift mode

The constraint files use these clock names. In the lane's constraints the
lane's divided clock is also ``clk_half``. In the flat timing constraints the
lane clocks are ``clk_half_lane0`` to ``clk_half_lane7``.

Dividers
~~~~~~~~

Each of the nine dividers (one at the top, one in each lane) has a 2-bit phase
counter clocked by clk_core. On the core edge where its restart input is high
the counter becomes 0, and on the other edges it counts up. Each divided clock
is the output of a clock gate on the clk_core root. The gate's enable is
(next phase bit 0 = 0) for clk_half and (next phase = 0) for clk_qtr, so the
gate passes the clk_core pulse of every core edge after which the phase is
even, or 0. Both clocks therefore rise on the restart edge, clk_half every
second core edge after it and clk_qtr every fourth. Each is high for half a
core period. clk_core and the divided clocks share one clock path up to the
gate, in every mode. The dividers have no reset and keep running through
``rst_n``. The synchronous resets of the divided domains thus see clock edges
while the family is in reset. The divider registers are not on the scan
chains.

Divider start
~~~~~~~~~~~~~

``div_start`` is a clk_core input from the chip's clock controller. It is the
pulse with which the chip starts its dividers, and it puts the block's
clk_half in phase with that of its AXI partners. It is high for exactly one
clk_core cycle and is issued while ``rst_n`` is low.

The latency from the core edge E that samples the pulse at the port to the
edge at which each of the nine dividers restarts is exactly 4 core cycles. The
registers on the way are listed below.

.. list-table::
   :header-rows: 1

   * - edge
     - top path
     - lane path
   * - E
     - input register samples ``div_start``
     - 
   * - E + 1
     - ``div_start_dist`` (drives the lane pins)
     - 
   * - E + 2
     - first matching register
     - lane input register
   * - E + 3
     - second matching register
     - second lane register
   * - E + 4
     - top divider restarts
     - lane divider restarts

The latency is even and a multiple of 4. The chip restarts its dividers on a
core edge E + 4k for any integer k, and its clk_half and clk_qtr then rise on
the same core edges as the block's. A chip that restarts its dividers on the
edge that launches ``div_start`` (E - 1) gets a clk_half 180 degrees from the
block's and fails the AXI budgets. ``div_start`` is constrained with an input
delay of 0 (min) and 355.6 ps (max, 40% of the clk_core period) against
clk_core.

``rst_n`` must stay low until edge E + 4 at least, so that the reset is
released by a divider in a known phase. A later pulse restarts the dividers
again and is allowed only while ``rst_n`` is low. The phase counters keep
counting through scan shift, and the chip issues ``div_start`` again before
functional use.

Resets
------

``rst_n`` resets the synchronous family (all clk_core, clk_half and clk_qtr
registers at both levels). It is asserted asynchronously and released through
the top's synchroniser. The synchronised reset is released only on the core
edge at which the top's phase counter returns to 0, the start of a clk_qtr
period. Each domain then has a synchronous reset register of its own, chained
so that all three top domains leave reset on the same core edge. The lanes get
a copy of the synchronised reset on their ``rst_n`` pins, released one clk_qtr
period after the family and therefore also on a clk_qtr edge. Inside the lane
it is registered on clk_core and distributed so that the lane's clk_core and
clk_half logic leave reset on the same core edge, one on which the lane's
clk_half rises.

``presetn`` resets the register block alone. It is asserted asynchronously and
released on pclk through a synchroniser in the register block.

The interrupt events on their way to ``INT_STATUS`` (in the writer, the
arbiter, the sequencer and the register block's family side) are cleared only
while the family is in reset and the register block's synchronised
``presetn`` is low as well, as at power-up. ``rst_n`` alone therefore leaves
them to cross into pclk. The register block's reset reaches clk_qtr through a
two-flop synchroniser, so both resets must be asserted together for at least
4 clk_qtr cycles with the clocks running.

Only reset synchronisers use asynchronous reset. Other control registers use
synchronous reset, and datapath registers have no reset at all, because the
ASAP7 scan flops have no reset pin. Each domain can be reset alone, and no
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - state
     - after ``rst_n`` alone
     - after ``presetn`` alone
   * - capture banks, lanes, writer, arbiter
     - all banks free, all lanes idle, the capture and packet in progress are
       lost
     - unchanged, traffic continues
   * - ``s_axis_cap_tready``, ``m_axis_aln_tvalid``
     - low at every clk_half edge at which the writer or the arbiter is in
       reset
     - unchanged. ``CTRL.enable`` returns to 0 and ``s_axis_cap_tready`` falls
       after the capture in progress
   * - ``HOLD``, ``STATUS``, ``DELAY_p``, ``GAIN_p``
     - reset to 0
     - unchanged
   * - ``CTRL``, ``INT_STATUS``, ``INT_ENABLE``, ``STAGE_IDX``, ``TBL_IDX``,
       ``TBL_HI``, ``irq``
     - unchanged. An event that occurred before the reset still sets its
       ``INT_STATUS`` bit.
     - reset to 0
   * - staging buffer, ``TBL``
     - unchanged, except a ``TBL`` copy cut by the reset
     - unchanged
   * - dividers
     - keep running
     - keep running

While the family is in reset, an APB access to a family register or to ``TBL``
completes after one wait state, or up to three after a family access, with
``apb_pslverr`` high, and the pclk registers keep working. The register block sees the family's reset through a
two-flop synchroniser on pclk, so an access shortly after the family leaves
reset can still complete with ``apb_pslverr`` high and no effect
(*Icterine-SOA interface*, section First access after each reset). While ``presetn`` is low the register block ignores ``apb_psel`` and
holds ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and ``irq`` low. The
outcome of a reset that arrives in the middle of a transfer is given in
*Icterine-SOA interface*, section Where requests meet.

Modes
-----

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
     - clk_core, the divided clocks and pclk as above
   * - ``shift``
     - 1
     - 1
     - all clock roots run on scan_clk. The top's clock muxes select
       scan_clk for the core root and for the register block's root, and
       ``test_mode`` holds the divider gates open, so that the half and
       quarter roots pass every core pulse. The lane's divider gate is held
       open alike and passes its ``clk_core`` pin, on which the lane's shift
       constraints define scan_clk.

SRAM chip enables are forced low whenever ``test_mode`` is high, and shift
cannot write a bank. The divider gates take their test enable from
``test_mode`` and the other clock gates from ``scan_en``.
``test_mode`` high with ``scan_en`` low is not a mode of this block and is
neither timed nor verified.

Scan is inserted by the flow. Each lane has 2 chains. The top has 18 chain
ports, of which bits 2i and 2i + 1 serve the two chains of ``u_lane<i>`` and
bits 16 and 17 serve the top's registers. In the RTL ``scan_in`` is unused and
``scan_out`` is driven to 0.

Cycle budget
------------

A lane must finish a capture, from its assignment to its last packet beat, in
at most 3,400 core cycles at the planned 4 taps, so that eight lanes align one
capture per 425 core cycles. The requirements let the cycles per capture scale
with ``TAPS``, so at the design's 3 taps the limits are 2,550 core cycles a
lane and one capture per 318.75 core cycles. The steps at 3 taps are given
below with the engine's 200 cycles, the 50 clk_qtr cycles of ``FIGURE
job_to_16th_correction_qtr_cycles`` in ``tests/unit/regression/run.sh`` on
commit a6df155.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - rule
     - core cycles
   * - assignment to the first window word
     -
     - 6
   * - analysis, 128 windows (reference and observation interleaved) of 12
       words
     - 512 x TAPS
     - 1,536
   * - engine and correlator drain, to ``seq_corr_ready``
     -
     - 62
   * - regression, from ``seq_corr_ready`` to the start of the synthesis (50
       clk_qtr cycles). The reference copy into ``SB`` runs in this wait.
     -
     - 200
   * - synthesis, 64 blocks of 8 cycles, to the last observation subband read
     - 512
     - 512
   * - synthesis drain, to the last synthesized word written into ``SB``
     -
     - 48
   * - packet, 116 beats at one per clk_half cycle, after 6 cycles for the
       first reference read through the bank and the port registers
     - 2 x ``N_BEATS`` + 6
     - 238
   * - sum of the steps
     -
     - 2,602

The synthesis is bound by the inverse transform, which takes 16 points at two a
cycle, so a block takes 8 core cycles at any value of ``TAPS``. A synthesized
word (8 samples) is therefore written every 8 core cycles, while the packet
uses one every 4. The packet reads the ``SB`` bank in every clk_half cycle (an
observation word and a reference word for each two beats), and the synthesis
itself takes three of every four cycles of the bank. A packet started earlier
would need a read-ahead store of one word for each bank cycle that the
synthesis takes while the packet runs. The output stage therefore reads only
the packet's first two observation words during the synthesis and starts the
reference reads in the cycle after the last synthesized word has been written.

The lane harness (``tests/unit/lane/run.sh`` on commit 6a89573), whose
stand-in for the engine gives the 16th correction 240 core cycles after the
sums are complete, measures the cycles from ``seq_start`` to the last beat
below. With the engine's 200 cycles in place of the stand-in's 240, the steps
above add up to 2,602 cycles at 3 taps. The lane measured in the top
testbench takes 2,614 cycles (section Targets), in steps of 1,602 for the
analysis, 8 waiting for the engine, 202 for the regression, 564 for the
synthesis and 238 for the packet. That
is 64 cycles over the scaled limit of 2,550, and eight lanes offer one capture
per 328.5 cycles against the scaled 318.75.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``TAPS``
     - 3
     - 4
     - 5
     - 6
   * - lane harness, stand-in of 240 cycles
     - 2,642
     - 3,146
     - 3,650
     - 4,154
   * - with the engine's 200 cycles
     - 2,602
     - 3,106
     - 3,610
     - 4,114
   * - limit, 850 cycles a tap
     - 2,550
     - 3,400
     - 4,250
     - 5,100

The other shared resources are faster than the lanes. The writer needs 256
core cycles to fill a bank at the full input rate of one beat per clk_half
cycle, a packet holds the output port for 232 cycles and the regression engine
serves a lane for 200 cycles. In a burst at the full input rate a lane
reaches the engine every 256 cycles, so no lane of a burst waits for it. A
``COMMIT`` copy into ``TBL`` can delay one correction load by at most 16
clk_qtr cycles (64 core cycles). The limit holds while ``m_axis_aln_tready``
is high, and backpressure adds the cycles for which it is low.

Floorplan
---------

The outline is a rectangle. A central spine runs west to east and holds two
SRAM rows with a logic band between them. Four lanes sit north of the spine
(``u_lane0`` to ``u_lane3``, west to east, orientation R0) and four south of
it (``u_lane4`` to ``u_lane7``, west to east, orientation MX). The pin edge of
each lane faces the spine. The channels between neighbouring lanes hold no
cells and are at most 10 um wide.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - spine row
     - contents, west to east
   * - north SRAM row
     - ``CB0`` (R0), ``SB0`` (MY), ``CB1`` (R0), ``SB1`` (MY), ``CB2`` (R0),
       ``SB2`` (MY), ``CB3`` (R0), ``SB3`` (MY), ``CB4`` (R0). ``SBi`` lies
       under lane i.
   * - logic band
     - writer and output arbiter at the west end beside the AXI pins, the
       crossbar's lane muxes under and over their lanes, sequencer, regression
       engine and register block near the centre
   * - south SRAM row
     - ``CB5`` (R0), ``SB4`` (MY), ``CB6`` (R0), ``SB5`` (MY), ``TBL`` (R0),
       ``CB7`` (R0), ``SB6`` (MY), ``CB8`` (R0), ``SB7`` (MY), ``CB9`` (R0).
       ``SB(i+4)`` lies over lane i + 4.

The SRAM pins are all on one vertical edge of the macro, on M4. Each ``CBi``
and the ``SB`` to its east form a back-to-back pair whose pin edges face away
from each other. Each pin channel between two pairs then serves two macros and
holds their pipeline registers and hold buffers. The south row has the same
orientations as the north row. ``TBL`` sits in the middle pin channel of the
south row, between ``SB5`` and ``CB7``, against the band's side next to the
regression engine.

The top's pins are on two edges. The 396 AXI pins are on the west edge at the
spine, on M4. The 126 clock, reset, start, test and APB pins are on the north
edge, on M5, and reach the spine over the north lanes on M6 and M7.

Lanes route on M1 to M5. The top routes signals up to M7 and crosses lanes and
SRAMs on M6 and M7, because the SRAM obstructions reach M4 and the lanes stop
at M5. M8 and M9 carry only power. SLVT cells are at most 28% of the cells of
each level.

Power grid and IR drop
----------------------

The lanes carry M1 and M2 rails and vertical M5 straps, and the M5 straps are
the lane's supply pins, 27 for each rail, 0.12 um wide at a pitch of 5.4 um.
The top has M1 and M2 rails in the band, M5 straps over the SRAM rows that
connect the macros' M4 supply pins, M6 and M7 straps over the spine, the
channels and each lane, and an M8 and M9 mesh over the whole die. Over a lane
the M6 and M7 straps are placed from the lane's own edge, and every M6 strap
crosses every M5 strap of its rail with a via.

The static IR limit of 3% per rail is shared between the levels because their
drops add. The lane is given 0.5% and the top 2.5% of the supply, 3.5 mV and
17.5 mV at the 0.70 V of the typical corner used for power. The top's share is
the larger because the top carries the current of the whole block from the
pads to the lane pins, while a lane's drop is only the local one from its M5
straps through its rails.

Sign-off is given each bump as several points, one on each M9 strap under its
pad, and not as a single point. A single point crowds a bump's whole current
into one node of the mesh and overstates the top's drop. For IR the SRAMs are
taken at 3.0 mW for each 256x256, 2.0 mW for each 256x128 and 0.8 mW for the
128x64, 44.8 mW in all.

Sign-off's solver joins all pin shapes of a macro's supply pin in one node
and puts a node of each shape at its middle. A lane's whole current therefore
enters its 27 M5 straps at the middle line of the lane, 84.9 um from its
edge, in either orientation. This line lies at y = 87.075 um in the south row
and y = 481.005 um in the north row. The grid and the bumps are laid out
around these two lines.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - layer
     - width (um)
     - pitch (um)
     - placement
   * - M5
     - 0.12
     - 5.4
     - over the spine's rows, and 2.7 over each SRAM
   * - M6
     - 0.288
     - 5.4
     - from the core's edge over the spine and channels, from each lane's
       edge over the lanes, with a VSS and VDD pair 0.096 um apart straddling
       the lane's middle line
   * - M7
     - 0.544
     - 10.8
     - from the core's edge, and from each lane's edge over the lanes
   * - M8
     - 2.0
     - 7.1624
     - a VSS and VDD pair 1.0 um apart straddles both middle lines, so the
       pitch is the distance between the lines (393.93 um) in 55 steps
   * - M9
     - 2.0
     - 7.2
     - gaps of 1.6 um, supply pins of the block

The cut pitch is 0.078 um between M6 and M7 and between M7 and M8, and 0.114
um between M8 and M9, which keeps V6 at the deck's 45 nm spacing (V6.S.1-2-3)
and V8 at 57 nm. M8 and M9 are at the deck's largest width of 2 um (M8.W.5,
M9.W.5), and M8's gap of 1.0 um is the wide-metal spacing (M8.S.8).

The bumps are 16 um pads in rows 30.302 um apart, which is the distance
between the middle lines in 13 steps, so that one row stands on each middle
line. VDD and VSS alternate every 30.302 um along a row, and each row is
shifted by one place against the next. The nearest bumps stand 30.3 um apart,
and each rail has a bump every 60.6 um along a row and 180 bumps in all.
Between two or three M9 straps of the bump's rail run under each pad.

Grid derivation
~~~~~~~~~~~~~~~

The block draws 553 mW, about 790 mA in each rail. A lane draws 54.6 mW,
which is 78.0 mA, or 2.9 mA in each of its M5 straps. The eight lanes are 437
mW, the SRAMs 45 mW and the top's own cells about 72 mW. Each bump carries
4.4 mA on average. The bumps on a middle line carry the lanes' current, about
2.3 bumps of each rail for each lane.

Sign-off takes the sheet resistance of the kit's extraction rules for M1 to
M7 (0.463 ohm a square on M5, 0.380 on M6, 0.401 on M7) and 0.401 ohm a square
for M8 and M9, which the kit leaves out (the rules give 0.338 and 0.356 at
their minimum width). Cuts are 11.8 ohm on V5, 8.2 on V6 and V7 and 6.3 on V8.
The path of a lane's current and its expected drop for each rail are below.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - segment
     - resistance
     - expected drop
   * - M5 pin, middle line to the M6 strap
     - 0.19 um at 3.86 ohm/um, 0.73 ohm a strap, 27 straps
     - 78 mA x 0.027 ohm, 2.1 mV
   * - V5, M5 onto M6
     - two bar cuts of eight cut widths, 0.74 ohm a strap, 27 straps
     - 2.1 mV
   * - M6 along the line to the nearest M7 strap
     - 1.32 ohm/um, half the straps 5.4 um from an M7 strap
     - about 2.5 mV
   * - V6 and M7 up to the M8 strap
     - 28 cuts (0.29 ohm), 0.5 um of M7 at 0.74 ohm/um, 13 straps
     - about 4 mV
   * - M8 and M9 mesh to the bumps on the line
     - 1.44 ohm a square in each direction for each rail, 30 mA a bump
     - about 5 mV
   * - in all
     -
     - about 16 mV against 17.5 mV

The mesh term is that of a row of point sources in a sheet, (I R / 2 pi)
ln(s / (pi a)), with the 60.6 um between a rail's bumps on the line and an
effective pad radius of about 5 um, shared with the rows beside the line. The
estimate is pessimistic because the current also finds parallel paths through
the other M6 straps and the straps of neighbouring rows.

The earlier grid placed its M6 straps from the core's edge, so that the nearest
M6 strap of a rail stood 2.1 to 3.3 um from the middle line. The M5 pin alone
then cost about 2.9 mA x 3.86 ohm/um x 2.5 um, near 28 mV, and its bumps
stood off the line.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - measured, placed top (``scripts/ir_estimate.tcl``)
     - VDD
     - VSS
   * - earlier grid and bumps (commit 9a8e3df), lanes / cells
     - 37.3 / 8.0 mV
     - 37.5 / 8.0 mV
   * - this grid, lanes / cells
     - 9.6 / 3.0 mV (1.37%)
     - 11.2 / 2.9 mV (1.60%)
   * - this grid, M5 and V5 ideal, lanes
     - 0.6 mV
     - 0.7 mV
   * - this grid, M6 to V7 ideal, lanes
     - 2.3 mV
     - 2.2 mV
   * - this grid, M8 to M9 ideal, lanes
     - 6.4 mV
     - 8.4 mV

The figures are from commit ff4f36f on the placed tops of runs/top_ir.rst,
from the project's estimate, which feeds each
net only at the bump points and uses sign-off's resistances. Sign-off itself
judges IR only on the routed top. On the earlier grid the estimate read 37.3
and 37.5 mV where sign-off read 37.4 and 37.6 mV on the routed top of commit
5695c36.

The straps take 16.6% of the M6 tracks and 13.6% of the M7 tracks over the
lanes (16.5% and 13.7% over the core), as much as the earlier grid (16.7% and
13.6% over the lanes). A track counts as taken where a signal wire on it would
stand closer to a strap than the wide-metal spacing of 0.072 um.

Derivation of sizes and margins
-------------------------------

The lane's cell area below is that of the first synthesis (Yosys at the slow
corner, run record *TAPS sizing at first synthesis*). The lane and die outlines
are derived from it and are not placed figures. They remain estimates until
placement.

Lane area
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item (first synthesis, 3 taps)
     - cells
     - um2
   * - lane, buffers included
     - 99,657
     - 13,358
   * - lane area at 62% utilisation
     -
     - about 21,500

The utilisation of 62% is a requirement, set by the aligner's share of the die
cost. The lane is taken as about 147 by 147 um, which is 544 rows of 0.27 um.
The lane is about 3.6 times the plan's 28,000 cells. Most of it is in its 32
Booth multipliers and about 16,000 flip-flops, and ``TAPS`` moves it by about
9,400 cells a step.

A band of 4.05 um (15 rows) along the pin edge holds no cells. Without it the
port and hold buffers filled the rows beside the pins, and global routing
overflowed on M2 and M3 under the ``sb_*`` pins.

Die
~~~

The die width is four lanes and three channels, 4 x 147 + 3 x 10 = 618 um. The
spine holds two SRAM rows of 84 um (the height of both large macros), a logic
band of 40 um and four gaps of 2 um, 216 um in all. The die height is then 2 x
147 + 216 = 510 um, and the outline is about 620 by 510 um, derived from the
first synthesis. The logic band of about 618 x 40 um (24,700 um2) holds the
top's logic. Its largest unit, the regression engine, has about 19,800 cells,
some 2,700 um2 at the lane's 0.134 um2 a cell. Taken with the plan's 18,000
cells for the rest of the top, the band's logic is about 5,100 um2, about 21%
of the band. The rest of the band is routing for the crossbar's 960 bank data
bits, whose long runs use M6 over the SRAM rows.

Each SRAM row must fit in the die width with its pin channels. The north row
holds 4 x 33.25 + 5 x 16.72 = 216.6 um of macros, which leaves about 400 um for
five pin channels (about 80 um each). The south row also holds ``TBL`` (16.72
um) and keeps the same channel positions, with each ``SB`` over its lane.

Pin channels
~~~~~~~~~~~~

The width of a pin channel is set by the cells that must sit at the SRAM pins.
A ``CB`` has 106 driven inputs (96 data bits, 8 address bits, ``we`` and
``ce``) and 96 used outputs, which feed the bank's output register. An ``SB``
has 266 driven inputs and drives the lane's input registers directly. Each
fakeram input needs about 55 ps of hold. With the SRAM clock pins up to 40 ps
early (see Clock insertion and skew) about one hold buffer per input is
expected, and five per input if that early clock is not achieved.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - channel shared by an ``SB`` and a ``CB``
     - early SRAM clock
     - five buffers an input
   * - hold buffers, 0.073 um2 each
     - 372 (27 um2)
     - 1,860 (136 um2)
   * - bank output registers, 0.36 um2 each
     - 96 (35 um2)
     - 96 (35 um2)
   * - cell width at 60% density over 84 um
     - 1.2 um
     - 3.4 um
   * - with 1 um pin access on each side
     - 3.2 um
     - 5.4 um

The channels of about 80 um that the lane pitch gives are far wider than
either figure. Hold repair cannot run out of room at the pins, and the spare
width takes the crossbar's bank address muxes. The same count over all 19
macros gives about 3,300 hold buffers with the early clock and about 16,000
without it. Hold buffers are counted apart from the top's 18,000 cells.

Lane pins
~~~~~~~~~

A lane has 1,008 signal pins, all on its spine-facing edge. On vertical layers
with one pin on every second track, the 147 um edge offers about 1,530 places
on M5 and 2,040 on M3. The pins use about two thirds of the M5 places or
half of the M3 places. The ``sb_*`` pins sit
over the lane's ``SB`` bank.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

All registers of the family, at both levels and in all three clocks, have one
sink target of 560 ps from the ``clk_core`` port. One target for all three
clocks keeps the crossings between them free of a planned skew. A tree planned
apart for each clock would carry the difference of the targets into each
crossing register.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - budget
     - limit
     - plan
   * - clk_core insertion, port to any sink including lane registers
     - 595 ps
     - top trunk and H-tree to the lane clock pins 250 ps, lane clk_core tree
       310 ps, 560 ps in all (35 ps margin)
   * - divided clock insertion
     - 714 ps
     - 250 ps to the lane pin, 60 ps pin to divider, 60 ps divider, 190 ps
       lane clk_half tree, 560 ps in all (154 ps margin)
   * - top registers and SRAM clock pins
     -
     - registers at 560 ps in all three clocks. SRAM clock pins hang on the
       register tree after clock tree synthesis and arrive up to 40 ps early
       (520 to 560 ps), which takes 40 ps off the hold that their inputs need
   * - skew within a lane's domain
     - 80 ps
     - each lane tree within 40 ps of its target
   * - skew across the hierarchy, including the top's clk_half against each
       lane's clk_half at crossing registers
     - 100 ps
     - lane clock pins matched within 20 ps of each other, plus the 80 ps
       within the lane

The lane's clk_half tree is shorter than its clk_core tree by the divider's
delay, which is how both reach 560 ps. The lane closes with a hold margin of 6
ps so that flat timing across the hierarchy also closes.

Port budgets
~~~~~~~~~~~~

Each lane input goes straight into a register and each lane output comes
straight from a register. The lane side of any lane port path is at most 40%
of the clk_core period (355.6 ps), whatever the port's clock. The top's timing
view of the lane times the clk_half ports against clk_core, so every path
between a lane pin and a top register must close in one clk_core period. For
that reason every lane pin that the top's logic drives or reads also meets a
register at the top, in the lane's boundary module, with no logic between,
and no timing exception is needed. Two groups are exempt. The ``sb_*`` pins
go straight to the lane's ``SB`` macro, which samples and launches them
itself. ``xbar_req`` and ``xbar_addr`` feed the bank address muxes, because
the lane's fetch matches its request tokens to the crossbar's read latency
and an extra register would break that match.

The top's port budgets are taken against the block's mean clock arrival, which
is where the chip's partners are expected to see the same clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - ports
     - clock
     - external delay
     - left inside the block (less uncertainty)
   * - AXI inputs
     - clk_half
     - 800 ps
     - 924.4 ps
   * - AXI outputs
     - clk_half
     - 890 ps
     - 834.4 ps
   * - APB inputs and outputs, ``irq``
     - pclk
     - 4.0 ns
     - 5.7 ns
   * - ``div_start``
     - clk_core
     - 0 to 355.6 ps
     - 506.3 ps
   * - lane ports (internal)
     - any
     - 60% of clk_core outside the lane
     - 355.6 ps

The crossbar's read path shows how the clk_core cycle is spent. The lane's
address register changes at core edge 0, the bank captures the address through
its address mux at edge 1, the bank output register takes the data at edge 2,
the lane's 10:1 mux register (in the lane's boundary module) at edge 3 and
the lane's input register at edge 4. The longest of these is the address path, from any lane to the farthest
bank (about 470 um), which has 506 ps outside the lane.

Timing corners and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow corner is SS with maximum RC and the fast corner FF with minimum RC.
The typical corner (TT) is used for power and IR. Derates are 5% on cells and
nets and 10% on the fakeram instances. Placed timing at SS must be within 5%
of the period before routing starts.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - limit
     - measured by
   * - interval between aligned packets, sustained run
     - 318.75 core cycles
     - ``FIGURE capture_interval_cycles`` of the bench run ``workload``
   * - lane cycles from ``seq_start`` to the last beat
     - 2,550 core cycles
     - ``FIGURE lane_capture_cycles`` of the bench run ``workload``, which
       bounds it from above
   * - delay error on the reference model's channels
     - 62.5 thousandths of a sample (1/16)
     - ``FIGURE delay_error_msamples`` of the run ``accuracy``
   * - gain error on the reference model's channels
     - 100 thousandths of a dB
     - ``FIGURE gain_error_mdb`` of the run ``accuracy``
   * - clk_core / divided clock insertion
     - 595 / 714 ps
     - the project's clock script, both corners
   * - skew within a lane / across the hierarchy
     - 80 / 100 ps
     - the project's clock script, per lane, per domain and at crossing
       registers, both corners
   * - static IR drop, lane / top
     - 0.5% / 2.5%
     - sign-off at each level
   * - lane utilisation
     - 62%
     - the floorplan check
   * - channels between lanes
     - 10 um
     - the floorplan check
   * - SLVT share of cells
     - 28%
     - a script of the project, each level

The reference model's channels span delays of -4 to +4 samples in steps of
half a sample, gains of -6 to +6 dB, any carrier phase and an SNR of 40 dB.

The two cycle limits are stated for 4 taps (425 and 3,400 core cycles) and
scale with ``TAPS``. The bench figures measured so far are below (``signoff
run signoff/icterine_soa.toml --only lock,design,bench -j 2`` on commit
a6df155, 3 taps). The workload run offers captures back to back at the full
input rate, so the measured interval is the block's own rate.

``FIGURE lane_capture_cycles`` of the bench, which the lane's goal judges,
counts over the captures that found a lane free the most core cycles from the
acceptance of a capture's ``tlast`` to its packet's last beat on
``m_axis_aln``. It includes the cycles to ``seq_start``, so it bounds the
lane's own count from above. Built with ``SOA_PROBES``, as for the coverage
and mutant runs, the bench counts from ``seq_start`` to the last beat at the
lane's pins instead, and the lane testbench counts the same with its own
stand-in for the regression engine. A lone capture on an idle block takes
2,614 core cycles at the lane's pins and 2,628 or 2,630 at the ports, because
``seq_start`` follows the acceptance of ``tlast`` by 14 or 16 cycles depending
on its clk_qtr phase
(``signoff run signoff/icterine_soa.toml --only coverage`` on commit ff36258,
run ``workload``, which gives 2,614 for every capture with probes and 2,628
without).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run
     - limit
     - measured
   * - ``capture_interval_cycles``
     - ``workload``
     - 318.75
     - 328.5
   * - ``lane_capture_cycles``, at the ports
     - ``workload``
     -
     - 2,628
   * - ``delay_error_msamples``
     - ``accuracy``
     - 62.5
     - 13
   * - ``gain_error_mdb``
     - ``accuracy``
     - 100
     - 20

The clock, IR, utilisation, channel and SLVT targets are measured on the
placed and routed design and have no figure in this document yet.

The testbench runs are listed below. Each run checks the aligned packets bit
for bit against the reference model, where it sends captures, and stops with a
failure on any protocol error. All twelve runs pass with ``signoff run
signoff/icterine_soa.toml --only lock,design,bench,coverage,mutants`` at 3
taps (runs/mutants.rst, section Stage 2 and window saturation).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - sustained traffic on all eight ports, the throughput figures and the
       activity for power
   * - ``accuracy``
     - the model's channel set, delay and gain error figures
   * - ``rst_mid``
     - ``rst_n`` alone during captures and packets, and a capture and an APB
       access in the first cycle after the reset ends. Then ``rst_n`` alone 0,
       1 and 2 pclk cycles after a packet_done and after a cap_error event,
       whose bit must be set once the family is back, and in each of the four
       core phases of the clk_qtr period with a capture arriving and a packet
       leaving, where both ports must be quiet from the fifth clk_half edge
       after the fall (with ``SOA_PROBES``, also at every edge before which
       ``rst_half`` is high) and the first capture after each reset is
       checked whole. ``INT_STATUS`` must read 0 after power-up.
   * - ``preset_mid``
     - ``presetn`` alone during traffic and APB accesses, and an access in the
       first cycle after it ends
   * - ``burst``
     - eight captures back to back at the full input rate
   * - ``backpressure``
     - ``m_axis_aln_tready`` toggled and held low during packets
   * - ``malformed``
     - captures with early and late ``tlast``
   * - ``hold``
     - a held port with entries written through the staging buffer and
       ``COMMIT`` during traffic
   * - ``backtoback``
     - two captures of one port in flight in two lanes
   * - ``apb``
     - all registers, reset values, unlisted addresses, ``TBL`` reads against
       regression traffic

The lane's testbench ``soa_lane_tb`` drives ``soa_lane`` at its pins. The
capture bank, the crossbar registers, the ``SB`` bank, the sequencer and the
regression engine are modelled in the bench with the timing of *Icterine-SOA
interface*, section Lane ports. Every capture that runs to its end is checked
against the model's sums and packet bit for bit. The bench is an extra bench of the lane's sign-off
configuration and counts for coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``reset``
     - outputs during ``rst_n`` and until the first ``seq_start`` (no ``SB``
       write, no crossbar request), a second divider restart while ``rst_n``
       is low, and three captures, with the ``SB`` contents after capture 0
   * - ``early``
     - one capture started 100 clk_half cycles after the reset and again 1
       to 12 cycles after it, each compared with the first cycle for cycle
       (``SB`` accesses, crossbar requests, beats and status outputs)
   * - ``rst_mid``
     - ``rst_n`` at nine points of a capture, from its first cycles to the
       packet, then the same checks as ``reset`` and a capture compared with
       one after a clean reset
   * - ``model``
     - six captures back to back, with the corrections in other orders and
       after other waits
   * - ``backpressure``
     - ``aln_tready`` toggled and held low, and no beat from the second
       cycle after the permission fell
