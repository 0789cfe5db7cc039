TAPS sizing at first synthesis
==============================

The lane was synthesized at each accepted value of ``TAPS`` with the flow's synthesis settings
(ORFS hierarchical synthesis at the slow corner, empty adder map, ``SYNTH_ARGS = -noabc``, LVT, RVT
and SLVT). The RTL was the tree of commit a41781b with only ``soa_config_pkg::TAPS`` changed, and the
counts are Yosys's totals for ``soa_lane``, buffers included.

====== ============ ============== ==========================
TAPS   lane cells   lane area um2  lane cycles (lane harness)
====== ============ ============== ==========================
3      99,657       13,358         2,670
4      109,085      14,609         3,174
5      118,436      15,843         3,678
6      127,110      17,030         4,180
====== ============ ============== ==========================

Every value lies far above the plan's 28,000 cells, so ``TAPS = 3`` is the nearest and was chosen.
Most of the lane is in its 32 Booth multipliers (about 1,070 cells each) and about 16,000 flip-flops,
of which the engine holds 8,300 (overlap-add sums, carry-save registers, fold accumulators and
transform buffers). ``TAPS`` moves only the shared products and the overlap-add storage, about 9,400
cells a step.

With the full-adder map of the platform the lane was 99,702 cells (12,543 um2) at ``TAPS = 3`` and
108,858 cells (13,667 um2) at ``TAPS = 4``, so the map saves about 7% of area for the same count.

At ``TAPS = 3`` the packet holds 464 pairs (116 beats), the first full window is m = 5, and the cycle
budget scales down with the window (2,670 cycles against 3,400 in the lane harness). The reference
model's accuracy at ``TAPS = 3`` is 13.2 msamples and 20.1 mdB worst case over the 16-capture set.

The lane limit of the locked sign-off limits (56,000 planned cells, so at most 84,000 logic cells)
is not met by any value.
