Lane clock tree and hold repair
==============================

The lane's tree is built by ``make lane-hold`` (stages cts and hold). Four runs, the first on the RTL of
commit a4926ba and the others on that of cf575a4, decided its shape. Figures are from the stage logs and
``build/flow/soa_lane/*.latency.rpt``.

Divider register merged with a data register
--------------------------------------------

The divider register that drives the clk_half mux is taken off the tree and clocked from the clk_core
pin, so that clk_half starts early and the two trees can meet at one sink target. In the first run the
hold repair found 4,378 endpoints, the worst at -342 ps. Synthesis had merged ``half_q`` with
``half_phase``, the core-side copy of the phase, so every register that reads ``half_phase`` was
launched about 340 ps ahead of its capture clock. ``half_phase`` is now decoded from the phase counter
(``rtl/soa_lane_div.sv``), and ``half_q`` drives only the mux.

Chains across the leaves of the tree
------------------------------------

With the merge gone, the next run still found 4,472 hold misses and inserted 12,752 buffers (6.2% of
the area). Most endpoints were scan inputs: the chains had been stitched by location before the tree,
so neighbours on a chain hung on different leaves. The chains are now reordered after the tree, leaf by
leaf, and the run after that found 1,861 endpoints and inserted 9,750 buffers.

Two corners in one session
--------------------------

That run also left clk_half at -510.9 ps of setup. The worst paths ran from clk_core into clk_half
through hold buffers inserted for fast-corner misses that the fast corner alone does not have: with both
corners loaded, OpenSTA gave the divided clock a source latency of 10.6 ps at the slow corner, which is
the fast corner's figure. The tree and setup repair now run with the slow corner alone (stage cts) and
hold repair with the fast corner alone (stage hold), where the kit's delay cells HB1xp67 to HB4xp67
are freed.

======================================  ===========  ===========  ===========  ===========
run                                     hold misses  hold         clk_core     clk_half
                                        found        buffers      setup (ps)   setup (ps)
======================================  ===========  ===========  ===========  ===========
merged divider register, both corners   4,378        not kept     not kept     not kept
chains by location, both corners        4,472        12,752       not kept     not kept
chains by leaf, both corners            1,861        9,750        +17.7        -510.9
chains by leaf, one corner a stage      1,404        1,677        +17.7        +33.3
======================================  ===========  ===========  ===========  ===========

The setup figures of the last row are from the cts stage at SS, before hold repair. After it the fast
corner reads +144.3 ps (clk_core) and +153.3 ps (clk_half) of setup and +4.4 ps of hold on both.

Sink latency
------------

The clk_half tree is the longer, so the clk_core tree is delayed at its root by seven buffers until the
mean latencies meet:

=========  ======  =========  ==========  =========
clock      corner  min (ps)   mean (ps)   max (ps)
=========  ======  =========  ==========  =========
clk_core   SS      27.6       446.0       482.5
clk_half   SS      436.5      446.6       471.4
clk_core   FF      11.0       280.7       296.5
clk_half   FF      220.9      233.8       253.7
=========  ======  =========  ==========  =========

The minimum of clk_core is the divider register itself. The trees meet at SS but not at FF, where
clk_half leads by 47 ps, because the root's delay buffers and the divider path scale differently. The
lane's 446 ps leaves 149 ps for the top's trunk under the 595 ps insertion limit, well short of the 250 ps
that the specification plans for it.
