Mutants
=======

``signoff run signoff/icterine_soa.toml --only mutants -j 4`` on commit 0e7ccc3 drew 30 mutants over all
modules and 20 in control logic. The bench caught 27 of 30 (bar 26) and 15 of 20 (bar 14), so the check
passed, in 687 s. The eight survivors are open. Each needs a better test, and none was answered by a change
to the design.

====== ======== ============================================================ ============================================
number draw     mutant                                                       why no run catches it
====== ======== ============================================================ ============================================
2      all      soa_synth_window.sv:56, negative saturation of an output     no capture drives a synthesized sample to
                word stuck off                                               -32,768; a full-scale capture would
6      all      soa_booth_mult.sv:25, a Booth digit decode stuck at 1 in     the multiplier operand is a prototype
                lane 2 of the coefficient multiplier                         coefficient, and no coefficient of that lane
                                                                             may hold the digit; not yet proved
9      all      soa_sequencer.sv:194, regression age order term stuck at 1   by reasoning only, no run makes two lanes
                                                                             raise seq_corr_ready in one clk_qtr cycle
95     control  soa_lane_collect.sv:40, collect condition stuck at 0         not analysed yet
96     control  soa_corrector.sv:176, word index bit stuck at 1              not analysed yet; the corrector's replay
                                                                             path may be the only user
98     control  soa_corrector.sv:137, replay stuck at 1                      by reasoning only, replay runs only when the
                                                                             engine stalls, and it never stalls
101    control  soa_correlator.sv:247, band 7 accumulator gate enable         not analysed yet
                inverted
102    control  soa_sequencer.sv:193, ready_rise[5] stuck at 1               as number 9
====== ======== ============================================================ ============================================

The lane's own draw (``signoff run signoff/soa_lane.toml --only lock,design,bench,mutants -j 3``, commit
0e7ccc3, 821 s) caught 22 of 30 over all modules with 5 more proved equal, under the bar of 26, and 17 of
20 in control logic. The check fails and stands in signoff/pending. Its survivors are open:

====== ======== ============================================================ ============================================
number draw     mutant                                                       why no run catches it
====== ======== ============================================================ ============================================
5      all      soa_engine.sv:68, fft_out_valid stuck at 1 in subband_fire   not analysed yet
6      all      soa_fft16.sv:58, reset value of tag_inverse inverted         by reasoning only, the tag is written before
                                                                             it is read after a reset
9      all      soa_lane_div.sv:16, start_q stuck at 0                       by reasoning only, a lane divider that never
                                                                             restarts runs off the top's clk_half phase,
                                                                             which zero-delay simulation does not show
10     all      soa_fft_feed.sv:65, fft_mark stuck at 0                      not analysed yet
12     all      soa_lane_collect.sv:33, ref_done inverted                    not analysed yet
24     all      soa_sb_port.sv:232, reset of out_count stuck off             by reasoning only, the count returns to zero
                                                                             at the end of every packet
29     all      soa_fft16.sv:30, bit 0 of the saturated butterfly value      no capture saturates a butterfly
34     all      soa_fft16.sv, a constant of the tag_valid memory inverted    not analysed yet
95     control  soa_fetch.sv:117, reset value of xbar_req inverted           by reasoning only, the top forwards requests
                                                                             only from a lane that owns a bank
101    control  soa_correlator.sv:247, band 7 gate enable stuck at 1          not analysed yet
103    control  soa_out_stage.sv:107, hold_toggle inverted                   not analysed yet
====== ======== ============================================================ ============================================
