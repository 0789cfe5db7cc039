# Bad input of the crossing report (make crossing-report-bad): lane 3's clk_half reaches its registers
# 150 ps after the top's clk_half, against the 100 ps budget of the crossing registers. On ideal clocks
# only a source latency reaches the arrival at a register's clock pin, so the latency is given as one.
# Every other lane keeps 0 ps.
set_clock_latency -source 150 [get_clocks clk_half_lane3]
