Lane placement
==============

Two placements of ``soa_lane`` decided the lane's pipelining. Both ran the project's own stages
(``make lane-place``, 8 threads) at the slow corner with 5% derates, the clock uncertainties of the
specification, scan flops swapped in and the clock gates present. Clocks are ideal at this stage.

First placement
---------------

The RTL of about 14:55 (before the engine's multipliers were split) gave 145,448 cells and missed
clk_core badly::

    clock      corner check    WNS (ps)     TNS (ps)    failing
    clk_core   slow   setup      -657.8    -840800.0       3956
    clk_half   slow   setup         6.8          0.0          0

The worst path ran from the multiplier's operand select through a whole 16 x 16 product in one stage inside
``u_engine/u_mult``. It was already -255 ps at the floorplan with no wires, so repair could not close it.
The engine then took every multiply over two stages (a Booth carry-save register in the middle) and
``TAPS`` was set to 3.

Second placement
----------------

The RTL of commit f68535d (``TAPS = 3``, 99,657 cells at synthesis) placed at 61.9% utilization in a die
of 141.53 x 169.56 um, with 15,004 scan flops in two chains and 61 clock gates::

    clock      corner check    WNS (ps)     TNS (ps)    failing
    clk_core   slow   setup        14.2          0.0          0
    clk_core   slow   hold         20.6          0.0          0
    clk_half   slow   setup        60.4          0.0          0
    clk_half   slow   hold         20.9          0.0          0
    clk_core   fast   setup       169.1          0.0          0
    clk_core   fast   hold          4.3          0.0          0
    clk_half   fast   setup       184.2          0.0          0
    clk_half   fast   hold          4.5          0.0          0

The worst setup path runs from ``u_engine/u_mult/out_product`` into the overlap-add ring of
``u_engine/u_window``. Placement took 208 s and synthesis 283 s. Hold at the fast corner is 4.3 ps, under
the 6 ps margin that the specification keeps for flat timing, which the clock tree stage must restore.

Third placement
---------------

The RTL of commit 0e7ccc3, with the correlator's read registers and the synthesis window's output word
rewritten, placed in a die of 141.80 x 169.83 um with clk_core at +9.7 ps and clk_half at +78.6 ps at the
slow corner, and hold at +4.4 ps at the fast corner. The lane's views for the top were written from this
placement at slow, typical and fast, each in a session of its own.

=========== ======= ========= ========= ========== ========== =========== ========
placement   stage   WNS core  WNS half  TNS (ns)   hold (ps)  overflow    area um2
=========== ======= ========= ========= ========== ========== =========== ========
first       place   -657.8    +6.8      -840.8     +4.2       not read    18,683
second      place   +14.2     +60.4     0          +4.3       not read    14,451
third       place   +9.7      +78.6     0          +4.4       not read    14,507
=========== ======= ========= ========= ========== ========== =========== ========

The area is the scan-swapped standard-cell area before repair. Global routing, clock trees and routing
were not run.
