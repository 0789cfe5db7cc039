Coverage
========

Runs made on the RTL of commit a4926ba, some of them with the lane divider change of the commit that adds this record, and on the bench that this commit adds.

RTL coverage is measured by the sign-off command over the twelve runs of the bench, at each level::

    signoff run signoff/soa_lane.toml --only lock,design,bench,coverage -j 4
    signoff run signoff/icterine_soa.toml --only lock,design,bench,coverage -j 4

The lane is measured where it stands in the top (``dut.u_lane0``), and a module's instances count as one.
Both levels pass the bar of 90% of lines and of branches without any ``[[coverage.exclude]]`` entry.

===========  ==========  ============  ==================  =====
level        lines       branches      points not counted  time
===========  ==========  ============  ==================  =====
soa_lane     932 of 953  318 of 332    33                  192 s
             (97.8%)     (95.8%)
icterine_soa 1947 of     763 of 781    51                  206 s
             1974        (97.7%)
             (98.6%)
===========  ==========  ============  ==================  =====

No coverage was measured on the bench before the ``fullscale`` and ``queue`` runs and the second
divider restart in ``rst_mid`` were added, so there is no earlier figure to compare with.

Branches not reached
--------------------

Every branch that no run reaches is listed below with the reason. None of them was excluded, because the
bar is met without it.

=============================  =================================================================
branch                         reason
=============================  =================================================================
soa_corrector.sv:111, 114      shift clamp of a table entry beyond -4 to 4, which neither the
                               engine nor valid software writes
soa_corrector.sv:153, 188,     corrector replay, fetch replay and the subband port restart. They
soa_fetch.sv:79,               need the engine to drop ``syn_ready`` or ``ana_ready``, which it
soa_sb_port.sv:211             never does outside reset
soa_fft16.sv (six ``advance``  FFT hold inside a synthesis frame that waits for data. The
branches), soa_fft_shuffle.sv  corrector always delivers the lower operand in time, so ``advance``
                               stays high
soa_lane_ctrl.sv:112           default arm of a state register that holds only the five coded
                               states
soa_sequencer.sv:87            a pending lane beaten by an older one. No two lanes wait for the
                               regression engine at once (see the record of the mutants)
soa_regression.sv:660          intercept overflow of the fit
soa_regblock_family.sv:153,    TBL read whose pclk request is withdrawn (presetn) before the
159                            table answers, a window of a few clk_qtr cycles
=============================  =================================================================

Note that the last two rows could be reached by tests that were not written: a capture with a very
large phase intercept, and presetn timed into the few cycles of a table read.
