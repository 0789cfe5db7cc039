Icterine-SOA interface
======================

Icterine-SOA takes captures on an AXI4-Stream slave port, sends aligned
packets on an AXI4-Stream master port and is configured and read over APB.
Both stream ports run on clk_half at the west edge, and APB runs on pclk at
the north edge. This document gives what is seen at the ports of the top level
(``icterine_soa``) and of the lane (``soa_lane``), the packet formats and the
register map, and the outcome wherever two requests meet on one address or
resource. The values that travel in the packets and registers are defined in
*Icterine-SOA numerics*.

Top ports
---------

The ports appear in the module header in the order of this table. A port on a
divided clock is timed against clk_half at the boundary, whose phase is set by
``div_start``. The port budgets are given in *Icterine-SOA specification*,
section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 7 46

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - main clock, 1.125 GHz
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - reset of the synchronous family, active low
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - reset of the register block, active low
   * - ``div_start``
     - in
     - 1
     - clk_core
     - north
     - one-cycle pulse that restarts the dividers 4 core cycles after it is
       sampled
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 selects scan_clk on all clock roots
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 18
     - scan_clk
     - north
     - chain inputs, bits 2i and 2i + 1 for lane i, bits 16 and 17 for the top
   * - ``scan_out``
     - out
     - 18
     - scan_clk
     - north
     - chain outputs, same order
   * - ``s_axis_cap_tdata``
     - in
     - 192
     - clk_half
     - west
     - capture beat
   * - ``s_axis_cap_tid``
     - in
     - 3
     - clk_half
     - west
     - port number 0 to 7, taken from the first beat of a capture
   * - ``s_axis_cap_tlast``
     - in
     - 1
     - clk_half
     - west
     - last beat of a capture (beat 128)
   * - ``s_axis_cap_tvalid``
     - in
     - 1
     - clk_half
     - west
     -
   * - ``s_axis_cap_tready``
     - out
     - 1
     - clk_half
     - west
     -
   * - ``m_axis_aln_tdata``
     - out
     - 192
     - clk_half
     - west
     - aligned packet beat
   * - ``m_axis_aln_tid``
     - out
     - 3
     - clk_half
     - west
     - port number of the capture
   * - ``m_axis_aln_tlast``
     - out
     - 1
     - clk_half
     - west
     - last beat of a packet
   * - ``m_axis_aln_tvalid``
     - out
     - 1
     - clk_half
     - west
     -
   * - ``m_axis_aln_tready``
     - in
     - 1
     - clk_half
     - west
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - north
     -
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - north
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - north
     -
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - north
     -
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - north
     -
   * - ``irq``
     - out
     - 1
     - pclk
     - north
     - interrupt, level, active high

Sample and beat format
----------------------

A sample is 24 bits, {Q[11:0], I[11:0]}, with I in the low 12 bits, both two's
complement. A beat carries four reference samples in bits 95:0 and four
observation samples in bits 191:96, with the lowest-numbered sample in the
lowest bits. Sample j of a beat (0 to 3) is therefore at bits 24j + 23 to 24j
for the reference and 24j + 119 to 24j + 96 for the observation.

Captures
~~~~~~~~

A capture is exactly 128 beats, with ``tlast`` on beat 128 (beat index 127).
Beat b carries reference samples 4b to 4b + 3 and observation samples 4b to 4b
+ 3. ``tid`` is the port number, taken from the first beat. The ``tid`` of
later beats is ignored. ``tvalid`` may be low between beats.

Aligned packets
~~~~~~~~~~~~~~~

A packet is ``N_BEATS`` beats (116 at 3 taps), with ``tid`` equal to the port
of its capture and ``tlast`` on the last beat. Beat j holds reference samples
n = 4 + 4j to 7 + 4j in bits 95:0, as they arrived in the capture, and the
aligned observation samples for the same n in bits 191:96, saturated to 12
bits. At 3 taps a packet covers reference samples 4 to 467. ``N_BEATS`` for
other values of ``TAPS`` is given in *Icterine-SOA specification*, section
Parameters.

Capture input
-------------

``s_axis_cap_tready`` is high when the block can take a capture. A capture
takes the lowest-numbered free capture bank at its first beat and holds it.
Inside a capture ``tready`` stays high, so the source sets the rate, at most
one beat per clk_half cycle. Between captures ``tready`` is low while any of
the following holds:

- the family is in reset,
- ``CTRL.enable`` is 0,
- no capture bank is free,
- two discarded captures are still waiting to be counted (this lasts at most
  one clk_qtr cycle, two clk_half cycles, after the ``tlast`` of the second).

``tready`` rises at most two clk_qtr cycles and one clk_half cycle after a
``CTRL.enable`` write of 1 has completed, and at most two clk_half cycles after
the last beat of a packet that frees a bank has left on ``m_axis_aln``, when
nothing else holds it low. Under output backpressure the bank is freed, and
``tready`` can rise, before that beat leaves. ``tready`` falls at most two
clk_qtr cycles and one clk_half cycle after a ``CTRL.enable`` write of 0 has
completed, and at most one pclk cycle more after ``presetn`` falls. A capture
whose first beat is taken before then is taken whole, and ``tready`` falls
after its ``tlast``.

The writer starts again at word 0 after every ``tlast``. A capture whose
``tlast`` comes before beat 128 is discarded. A capture that reaches beat 128
without ``tlast`` is also discarded, and the beats after beat 128 are taken
and dropped up to and including the next ``tlast``, because the framing of
such a capture is unknown. Each discarded capture frees its bank, counts one
in ``STATUS`` bits 15:8 and sets ``INT_STATUS.cap_error``. Only complete
captures are aligned.

Aligned output
--------------

``m_axis_aln`` is an ordinary AXI4-Stream master. ``tdata``, ``tid`` and
``tlast`` are stable while ``tvalid`` is high and ``tready`` is low. Packets
leave in the order in which their captures' ``tlast`` was accepted, and the
beats of two packets never interleave. ``tvalid`` can be low between the beats
of a packet. With ``m_axis_aln_tready`` held high a packet leaves at one beat
per clk_half cycle.

APB
---

The register block is an APB3 slave without ``pstrb`` and ``pprot``. Each
transfer moves a whole 32-bit register. A transfer takes effect once, in its
access phase (``apb_psel`` and ``apb_penable`` high), and a setup phase alone
has no effect. A register in the pclk domain, or an address that is not
listed, is decoded in the setup phase and completes without wait states,
except that an access that follows a family access gets up to three wait
states while the handshake returns to idle. A register marked family in the
map is read or written through a request and acknowledge handshake into
clk_qtr, which starts in the access phase, and ``apb_pready`` stays low until
the acknowledge returns. The family answers within the clk_qtr cycles below,
counted from the first clock edge of the access phase, and the acknowledge
then takes up to three pclk cycles to complete the access. The exact number of
wait states depends on the phase of the two clocks, on the regression engine's
use of ``TBL`` and on a ``COMMIT`` copy in progress.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - access
     - family answers within
     - wait states at 100 MHz pclk, at most
   * - pclk register, address not listed
     -
     - 0, or 3 after a family access
   * - family register other than ``TBL_LO`` and ``COMMIT``
     - 3 clk_qtr cycles
     - 5, or 7 after a family access
   * - ``TBL_LO``
     - 23 clk_qtr cycles (the engine's 16 correction cycles)
     - 12, or 14 after a family access
   * - ``COMMIT``
     - 60 clk_qtr cycles (the rest of a regression job and the 16-cycle copy)
     - 25, or 27 after a family access
   * - family register or ``TBL_LO`` while the family is in reset
     -
     - 1, or 3 after a family access, with ``apb_pslverr`` high

A family access made after ``presetn`` can also wait for a ``COMMIT`` copy
that the reset left running (see A reset in mid-transfer).
``apb_pslverr`` is high only for a family access that is refused because the
family is in reset, or has left it so recently that the register block has
not yet seen the release (see First access after each reset). A refused access
has no effect and returns 0.

Register map
~~~~~~~~~~~~

Only the addresses listed below respond. Any other address, including one
whose two low bits are not zero, reads 0, ignores writes and completes with
``apb_pslverr`` low, with the wait states of a pclk register. Bits that a
register does not list read 0 and ignore writes. A write to a read-only register is ignored and completes
with ``apb_pslverr`` low. A write to a read-only family register still takes
the handshake, and a write to ``TBL_LO`` does not read ``TBL``. Reset values
are those after the reset of the register's domain (``presetn`` for pclk,
``rst_n`` for family).

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 8 10 52

   * - address
     - name
     - access
     - domain
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x50A1_00TT
     - identification, TT = ``TAPS`` (0x50A1_0003 at 3 taps)
   * - 0x004
     - ``CTRL``
     - RW
     - pclk
     - 0
     - [0] enable. 1 accepts captures. 0 lowers ``s_axis_cap_tready`` after
       the capture in progress.
   * - 0x008
     - ``INT_STATUS``
     - RW1C
     - pclk
     - 0
     - [0] packet_done (the last beat of an aligned packet left), [1]
       cap_error (a capture was discarded), [2] commit_done (a ``COMMIT`` copy
       ended)
   * - 0x00C
     - ``INT_ENABLE``
     - RW
     - pclk
     - 0
     - same bits as ``INT_STATUS``
   * - 0x010
     - ``HOLD``
     - RW
     - family
     - 0
     - [7:0] hold bit of each port. 1 makes the lanes apply the port's ``TBL``
       entries, and the engine then updates only the port's ``DELAY_p`` and
       ``GAIN_p``.
   * - 0x014
     - ``STATUS``
     - RO
     - family
     - 0
     - [7:0] packets sent (wrapping count), [15:8] discarded captures
       (wrapping count), [16] commit busy
   * - 0x020
     - ``STAGE_IDX``
     - RW
     - pclk
     - 0
     - [3:0] staging entry index
   * - 0x024
     - ``STAGE_LO``
     - RW
     - pclk
     - unknown until written
     - A write gives bits 31:0 of the next staging entry, held until
       ``STAGE_HI`` is written. The held value serves every later
       ``STAGE_HI`` write until ``STAGE_LO`` is written again. A read returns
       bits 31:0 of staging entry ``STAGE_IDX``.
   * - 0x028
     - ``STAGE_HI``
     - RW
     - pclk
     - unknown until written
     - A write gives bits 63:32 and writes the whole entry, with the held
       ``STAGE_LO``, into staging entry ``STAGE_IDX``. A read returns bits
       63:32 of staging entry ``STAGE_IDX``.
   * - 0x02C
     - ``COMMIT``
     - WO
     - family
     -
     - write [2:0] port, [8] 1 to start. Copies staging entries 0 to 15 to
       ``TBL`` entries 16 x port to 16 x port + 15. A write with bit 8 low has
       no effect. Reads 0.
   * - 0x030
     - ``TBL_IDX``
     - RW
     - pclk
     - 0
     - [6:0] ``TBL`` entry to read
   * - 0x034
     - ``TBL_LO``
     - RO
     - family
     -
     - a read fetches ``TBL`` entry ``TBL_IDX``, returns its bits 31:0 and
       latches its bits 63:32 into ``TBL_HI``
   * - 0x038
     - ``TBL_HI``
     - RO
     - pclk
     - 0
     - bits 63:32 latched by the last successful ``TBL_LO`` read. Reset to 0
       by ``presetn`` only.
   * - 0x040 + 8p
     - ``DELAY_p``
     - RO
     - family
     - 0
     - p = 0 to 7. Last measured delay of port p, signed Q4.12 samples,
       sign-extended to 32 bits. A positive delay means that the observation
       lags the reference.
   * - 0x044 + 8p
     - ``GAIN_p``
     - RO
     - family
     - 0
     - [15:0] last measured gain of port p (observation over reference
       amplitude), unsigned Q2.14

``irq`` is the OR of ``INT_STATUS & INT_ENABLE``, registered on pclk. It
follows a change of either register one pclk cycle later. packet_done and
cap_error are set at most 2 clk_qtr cycles and 3 pclk cycles after the last
beat of the packet has left or the ``tlast`` of the discarded capture was
taken. An event that sets an ``INT_STATUS`` bit in the cycle in which software
clears it leaves the bit set. Events that arrive while an earlier event of the
same kind is still crossing into pclk set the bit once more when that crossing
ends, at most 8 clk_qtr cycles and 9 pclk cycles after them, while ``STATUS``
counts all packets and discarded captures.

The staging buffer (16 entries of 64 bits) has no reset. An entry reads an
unknown value until it has been written. ``TBL`` has no reset either. A port's
entries are defined once the port has had a capture aligned with its hold bit
low, or after a ``COMMIT`` to it.

Correction entries
~~~~~~~~~~~~~~~~~~

``TBL`` entry 16 x port + k holds the correction of subband k for the port.
Software writes entries in this format through the staging buffer for a held
port.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 15:0
     - real part of the correction, signed Q3.13
   * - 31:16
     - imaginary part of the correction, signed Q3.13
   * - 35:32
     - whole-sample delay ``D_int``, signed, -4 to +4. The lane uses the value
       in the entry of subband 0 and ignores it in the others.
   * - 63:36
     - zero

The lane pairs reference sample n with synthesized observation sample n +
``D_int``. A value of ``D_int`` outside -4 to +4 is not allowed.

Where requests meet
-------------------

APB and the regression engine on TBL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``TBL`` has one port on clk_qtr, shared by the engine's correction writes, its
reads for held ports, the ``COMMIT`` copy and APB reads through ``TBL_LO``.

- The engine's reads and writes have priority over an APB read in the same
  clk_qtr cycle. The APB read waits, with ``apb_pready`` low. Otherwise the
  order is free.
- A ``TBL_LO`` read returns one whole entry, either as it was before a
  concurrent engine write or after it. Reading ``TBL_LO`` and then ``TBL_HI``
  always gives the two halves of one version of the entry.
- A ``COMMIT`` copy runs in 16 consecutive clk_qtr cycles between correction
  loads. It does not start while a load is in progress, and a load that
  becomes ready during a copy waits for it, at most 16 clk_qtr cycles. A
  capture of the committed port therefore uses either the 16 old entries or
  the 16 new ones, not a mix. Its load uses the new entries if the load starts
  after the copy.
- The ``COMMIT`` write completes on APB when the copy has ended.
  ``INT_STATUS.commit_done`` is set at that point. ``STATUS`` bit 16 is high
  from the moment the family takes the request until the copy ends.
- The engine takes a port's hold bit when it starts the port's regression job.
  A ``HOLD`` write therefore applies to jobs that start after the write has
  reached the family, and a job in progress keeps the mode it started with.
- For a port whose hold bit is 0, each aligned capture overwrites the port's
  16 entries, including entries written by a ``COMMIT``.

Two captures of one port in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two captures of one port can be in flight in two lanes. Each lane receives the
corrections of its capture directly from the engine when its regression job
runs, and the two sets cannot mix. Regression jobs are served in the order in
which the lanes raised ``seq_corr_ready``. ``TBL`` (for a port that is not
held), ``DELAY_p`` and ``GAIN_p`` keep the values of the job served last. The
packets leave in capture arrival order. A read of ``DELAY_p`` followed by a
read of ``GAIN_p`` can see two different jobs if a job ends between the reads.

All ten banks busy
~~~~~~~~~~~~~~~~~~

When eight lanes each hold a bank and the other two banks are filling or full,
``s_axis_cap_tready`` is low after the ``tlast`` of the capture in progress
and stays low until a lane sends the last beat of its packet, which frees that
lane's bank. No beat is lost, and the waiting capture is taken whole once
``tready`` rises. A full bank waits for the lowest-numbered free lane, and
full banks are assigned in arrival order.

Output backpressure
~~~~~~~~~~~~~~~~~~~

The block holds a beat on ``m_axis_aln`` for as long as ``m_axis_aln_tready``
is low. Inside the block the output arbiter grants one lane at a time, in
capture arrival order, and collects its beats in a skid buffer of five beats.
Between the arbiter and the lane ``aln_tready`` is a permission to send, not
an AXI ready.

- The lane registers ``aln_tready`` and presents a beat in a cycle only if its
  registered copy was 1 in the previous cycle.
- Every cycle with ``aln_tvalid`` high transfers a beat. The lane never holds
  a beat waiting for ready.
- When the arbiter drives ``aln_tready`` low in clk_half cycle c, beats can
  still arrive in cycles c and c + 1, and none arrive from cycle c + 2 until
  the permission is given again. After ``aln_tready`` rises in cycle d, the
  first beat can arrive in cycle d + 2.
- The arbiter accepts all beats that arrive and lowers ``aln_tready`` early
  enough that the late beats always fit in its skid buffer. Its permission
  and the lane's beats each pass a register of the lane's boundary module, so
  it counts three permission cycles whose beats can still arrive.

A lane held by backpressure keeps its bank. Long backpressure can fill all ten
banks and then stops the capture input as above.

A reset in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone:

- ``s_axis_cap_tready`` and ``m_axis_aln_tvalid`` are low from at most four
  clk_half edges after ``rst_n`` falls until the family leaves reset, and at
  every clk_half edge at which the writer or the arbiter is in reset. Beats
  transferred before that belong to the capture or packet that the reset cuts.
- A packet_done or cap_error event that occurred before the reset still sets
  its ``INT_STATUS`` bit, within the bounds of section Register map.
- The capture in progress is lost. If the source sends the rest of it after
  the reset, the writer takes those beats as a new capture starting at word 0,
  its ``tlast`` comes early, and it is discarded with an error. The next
  capture is framed correctly.
- The packet in progress stops without ``tlast``. The receiver must drop a
  partial packet when the block is reset, because AXI4-Stream has no abort.
- All captures held in banks and lanes are lost, and all banks and lanes are
  free after the reset.
- An APB family access in flight completes with ``apb_pslverr`` high. A
  ``COMMIT`` copy cut by the reset is not resumed. The port's 16 entries are
  then partly old and partly new, ``commit_done`` is not set, and software
  must write ``COMMIT`` again.
- ``HOLD``, ``STATUS``, ``DELAY_p`` and ``GAIN_p`` return to 0. The pclk
  registers, the staging buffer and ``TBL`` keep their contents.

``presetn`` alone:

- The family keeps running. Captures in flight are aligned and their packets
  leave normally.
- ``CTRL.enable`` returns to 0, and ``s_axis_cap_tready`` falls after the
  capture in progress once the change has crossed into the family.
- ``INT_STATUS`` is cleared. A family event that occurs shortly before or
  during the reset can set its bit again just after the reset ends. ``STATUS``
  counts all events.
- A family write in flight takes effect if the family has already taken it and
  is lost otherwise. Software repeats it after the reset.
- A ``COMMIT`` copy that the family has started runs to its end for the port
  it started with, reading the staging buffer as it goes, but ``commit_done``
  is not set. A family access made after the reset waits until that copy has
  ended. Software must therefore complete one family access (for example a
  ``STATUS`` read) before it writes ``STAGE_HI`` after a ``presetn``, or the
  copy can take the new staging entries for its remaining entries.
- An access left with ``apb_psel`` high across the end of the reset is served
  as a new access once the register block has left reset.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, the family leaves reset on a core edge that starts a
clk_qtr period. A source that holds ``s_axis_cap_tvalid`` high through the
reset has its first beat taken on the first clk_half edge at which
``s_axis_cap_tready`` is high, provided ``CTRL.enable`` is 1. That capture
goes into ``CB0`` and lane 0. An APB family access that starts before the
register block has seen the end of the family reset completes with
``apb_pslverr`` high and no effect. The register block sees the release
through a two-flop synchroniser on pclk, and the window ends at most 8 clk_qtr
cycles and 3 pclk cycles after ``rst_n`` rises. A later access completes normally. Either
outcome is allowed for an access in the first cycle after the reset, and no
access hangs.

After ``presetn`` rises, the register block leaves reset on the second pclk
edge. An access that starts in the first cycle after the reset gets wait
states until then and completes normally with the reset values.
``CTRL.enable`` is 0 and must be set by software before captures are accepted.

Malformed captures
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - outcome
   * - ``tlast`` on beat 128
     - good capture, aligned
   * - ``tlast`` on beat k < 128 (including beat 1)
     - capture discarded at its ``tlast``, bank freed, error counted, the next
       beat starts a new capture
   * - no ``tlast`` on beat 128
     - beats after 128 taken and dropped up to and including the next
       ``tlast``, then the capture is discarded, bank freed and one error
       counted
   * - ``tid`` changes inside a capture
     - ignored, the capture keeps the ``tid`` of its first beat

COMMIT during traffic
~~~~~~~~~~~~~~~~~~~~~

A ``COMMIT`` may be written at any time. The copy waits for a correction load
in progress and then runs in 16 consecutive clk_qtr cycles. Each capture of
the committed port uses one whole set of entries, chosen by whether its load
starts before or after the copy. The testbench gets a known packet by writing
the staging buffer, writing ``COMMIT`` and waiting for its completion before
the capture's ``tlast``. Among captures already in flight the order is free.
While the copy runs, a load waits at most 16 clk_qtr cycles (64 core cycles).

Lane ports
----------

Each lane input goes straight into a register, and each output comes straight
from a register, with no logic between the pin and the register. The top
keeps the same rule on its side. The crossbar, sequencer, engine and arbiter
pins meet a register of the lane's boundary module (``u_boundary0`` to
``u_boundary7``), and ``rst_n`` and ``div_start`` come from registers of
``soa_clkrst``. The exceptions are the ``sb_*`` pins, which go straight to the
``SB`` macro, ``xbar_req`` and ``xbar_addr``, which feed the bank address
muxes, and ``seq_busy``, which the top does not read. The ports appear in the
module header in the order of this table.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - lane clock root
   * - ``rst_n``
     - in
     - 1
     - clk_core
     - synchronised reset from the top, active low, released on a clk_qtr edge
   * - ``div_start``
     - in
     - 1
     - clk_core
     - registered restart pulse from the top
   * - ``test_mode``
     - in
     - 1
     - static
     -
   * - ``scan_en``
     - in
     - 1
     -
     -
   * - ``scan_in``
     - in
     - 2
     -
     - unused in the RTL
   * - ``scan_out``
     - out
     - 2
     -
     - 0 in the RTL
   * - ``xbar_req``
     - out
     - 1
     - clk_core
     - address valid this cycle
   * - ``xbar_addr``
     - out
     - 8
     - clk_core
     - capture bank word address
   * - ``xbar_rvalid``
     - in
     - 1
     - clk_core
     - read data valid
   * - ``xbar_rdata``
     - in
     - 96
     - clk_core
     - bank word bits 95:0
   * - ``sb_ce``
     - out
     - 1
     - clk_half
     -
   * - ``sb_we``
     - out
     - 1
     - clk_half
     -
   * - ``sb_addr``
     - out
     - 8
     - clk_half
     -
   * - ``sb_wdata``
     - out
     - 256
     - clk_half
     -
   * - ``sb_rdata``
     - in
     - 256
     - clk_half
     - ``SB`` read data
   * - ``seq_start``
     - in
     - 1
     - clk_half
     - one-cycle pulse, a capture is assigned
   * - ``seq_corr_valid``
     - in
     - 1
     - clk_half
     - one-cycle pulse for each correction
   * - ``seq_corr_idx``
     - in
     - 4
     - clk_half
     - subband k of the correction
   * - ``seq_corr_data``
     - in
     - 64
     - clk_half
     - correction, in the ``TBL`` entry format
   * - ``seq_busy``
     - out
     - 1
     - clk_half
     - high from ``seq_start`` until the packet's last beat has been sent
   * - ``seq_corr_ready``
     - out
     - 1
     - clk_half
     - high from the completion of the correlation sums until the 16th
       correction has been received
   * - ``seq_done``
     - out
     - 1
     - clk_half
     - high from the packet's last beat until the next ``seq_start``
   * - ``reg_idx``
     - in
     - 4
     - clk_half
     - index of the sums read
   * - ``reg_cross_i``
     - out
     - 32
     - clk_half
     - real part of the cross sum of subband ``reg_idx``
   * - ``reg_cross_q``
     - out
     - 32
     - clk_half
     - imaginary part of the cross sum of subband ``reg_idx``
   * - ``reg_power``
     - out
     - 32
     - clk_half
     - power sum. Index i (0 to 7) gives the reference power of subbands 2i
       and 2i + 1, and index 8 + i the observation power of the same pair.
   * - ``aln_tdata``
     - out
     - 192
     - clk_half
     - packet beat in the top's format
   * - ``aln_tlast``
     - out
     - 1
     - clk_half
     - last beat of the packet
   * - ``aln_tvalid``
     - out
     - 1
     - clk_half
     - a beat is transferred
   * - ``aln_tready``
     - in
     - 1
     - clk_half
     - permission to send

``seq_busy``, ``seq_corr_ready`` and ``seq_done`` are low after reset.
``xbar_req`` and ``aln_tvalid`` are low, and the lane writes no ``SB`` word,
from at most 12 core cycles after ``rst_n`` falls until the first
``seq_start``. The lane side of any lane port path is at most 40% of the clk_core period (355.6
ps), whatever the port's clock.

Crossbar timing
~~~~~~~~~~~~~~~

The lane's ``xbar_req`` and ``xbar_addr`` register changes at core edge 0. The
top captures the address into the bank through the bank's address mux at edge
1, the bank output register takes the data at edge 2 and the lane's 10:1 mux
register in the lane's boundary module, which drives ``xbar_rdata`` and
``xbar_rvalid``, at edge 3. The
lane's input register takes it at edge 4. A lane can make one request per core
cycle. The top forwards requests only of a lane that owns a bank, and only to
that bank.

Subband bank timing
~~~~~~~~~~~~~~~~~~~

The ``sb_*`` outputs change at a lane clk_half edge (half edge 0). The ``SB``
bank, clocked by the top's clk_half, captures them at half edge 1, and the
lane's input register takes ``sb_rdata`` at half edge 2. The top's and the
lane's clk_half are in phase because their dividers restart on the same edge.

The bank takes one access per clk_half cycle. During the synthesis the lane
reads an observation subband word in every second cycle, writes each
synthesized word in the next cycle that no such read takes, and reads for the
packet in the cycles that are left. A packet read of a synthesized word comes
after the write of that word. The lane reads the packet's first two
observation words during the synthesis and its first reference word in the
cycle after the last synthesized word is written. From then on it reads for
the packet in every cycle, an observation word and a reference word for each
two beats, while ``aln_tready`` allows the beats.

Sequencer and regression handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer and the regression engine run on clk_qtr. The top retimes their
outputs into clk_half so that ``seq_start`` and ``seq_corr_valid`` are exactly
one clk_half cycle wide.

- After ``seq_start`` the lane fetches its bank, correlates and raises
  ``seq_corr_ready``.
- While it waits for the corrections, the lane reads bank words 1 to
  ``N_BEATS`` (the reference samples 4 to 467 at 3 taps) over the crossbar, one
  request per core cycle, and writes them two to an ``SB`` word from word 64
  up. The packet then reads only the ``SB`` bank, and the lane makes no
  crossbar request after the correction wait.
- The engine serves one lane at a time, in the order in which the lanes raised
  ``seq_corr_ready`` (the lower lane first on a tie). It drives ``reg_idx``,
  which may change once per clk_qtr cycle. The lane's sums for index k are
  stable at its outputs from 2 clk_half cycles after ``reg_idx`` becomes k
  until ``reg_idx`` changes again. Between jobs ``reg_idx`` rests at 0, and
  the engine takes the sums of index 0 in the clk_qtr cycle in which it takes
  the lane's job, so they must be at the lane's outputs from the clk_half edge
  at which ``seq_corr_ready`` rises.
- The lane then receives 16 corrections, at most one per clk_qtr cycle, in any
  order of ``seq_corr_idx`` and each subband once. It holds them for this
  capture and starts the synthesis once all 16 have arrived and the reference
  copy has ended. The engine sends the 16th correction 50 clk_qtr cycles after
  it takes the job (``tests/unit/regression/run.sh`` on commit a6df155).
- The packet follows the synthesis. With ``aln_tready`` held high the first
  beat is at the pins 286 clk_half cycles and the last beat 401 clk_half
  cycles after the cycle of the 16th correction, at 3 taps (lane harness,
  ``tests/unit/lane/run.sh`` on commit 6a89573).
- The lane raises ``seq_done`` in the clk_half cycle after the last beat of its
  packet. The sequencer then frees the lane's bank and the lane.
