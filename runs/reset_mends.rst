Reset mends at the top
======================

Two defects of the top's own RTL were found against *Icterine-SOA interface*, sections A reset in
mid-transfer and Register map, and *Icterine-SOA specification*, section Resets. Both are mended in
commit e84cf45, and the bench run ``rst_mid`` was extended with a test of each (commit b5c664f).

Ports during reset
------------------

The writer's ``s_axis_cap_tready`` and the arbiter's skid buffer, which drives ``m_axis_aln_tvalid``,
were cleared by a synchronous reset on ``rst_half``. Each port signal therefore fell one clk_half edge
after its logic had entered reset, and a beat was transferred at that edge on each port. When
``rst_n`` fell in the core cycle just before a clk_qtr edge, both signals were still high at the fifth
clk_half edge after the fall, where the interface allows four. Both registers now clear on the edge
at which ``rst_half`` rises, from ``rst_qtr``, which ``rst_half`` takes on that edge.

Events across ``rst_n``
-----------------------

A packet_done or cap_error event passes five flags on its way to pclk: the arbiter's
``packet_done_pending`` or the writer's ``error_backlog``, the sequencer's ``ev_packet_done`` or
``ev_cap_error``, and the family's ``event_pending`` and ``event_again``. The family reset cleared
them within a few core cycles, while pclk needs up to three of its cycles to take the event, so an
event followed by ``rst_n`` within about two pclk cycles never set its ``INT_STATUS`` bit. The flags
are now cleared by ``event_rst``, which is high only while ``rst_qtr`` is high and the register
block's synchronised ``presetn`` is low, as at power-up. The register block's reset reaches clk_qtr
through a fifth bit of the family's pclk synchroniser, so both resets must be low together for 4
clk_qtr cycles at power-up (*Icterine-SOA integration notes*, section Reset and start sequence).

Tests
-----

``rst_mid`` goes on after its earlier part to six cases of an event followed by ``rst_n`` 0, 1 and 2
pclk cycles later, and to a reset in each core phase of the clk_qtr period with a capture arriving and
a packet leaving. It reads ``INT_STATUS`` at power-up too. On the RTL of ff36258
(``signoff run signoff/icterine_soa.toml --only lock,design,bench``) the run fails five checks::

    BENCH FAIL INT_STATUS 0x00000000 after packet_done and rst_n falling 0 pclk edges later, expected 0x00000001
    BENCH FAIL INT_STATUS 0x00000000 after packet_done and rst_n falling 1 pclk edges later, expected 0x00000001
    BENCH FAIL INT_STATUS 0x00000000 after cap_error and rst_n falling 0 pclk edges later, expected 0x00000002
    BENCH FAIL rst_n in core phase 3: s_axis_cap_tready high at clk_half edge 5 after the fall, capture beat transferred at edge 5
    BENCH FAIL rst_n in core phase 3: m_axis_aln_tvalid high at clk_half edge 5 after the fall, packet beat transferred at edge 5

Built with ``SOA_PROBES``, it also found a transfer at an edge before which ``rst_half`` was already
high, in every phase. On the mended RTL the same command passes all 12 runs, and the coverage run's
probed build passes ``rst_mid`` with the last high edge of both ports after the fall at:

=========== ========= =========
core phase  before    after
=========== ========= =========
0           4         3
1           4         3
2           3         2
3           5         4
=========== ========= =========

The four-state check (``tests/fourstate/run.sh``) passes on the mended RTL.
