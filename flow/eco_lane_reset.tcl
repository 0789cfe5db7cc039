# Not part of the build. At commit fc29d01 the third post-route ECO pass (eco_slew) of
# flow/eco_route.tcl ran this block, on the top laid out from the RTL before the reset mends, where it
# was sourced after the second leaf buffers with that script's block and rerouted list. The layout of
# the mended RTL is placed and routed differently, and its ECO passes leave the register on its tree.
#
# lane reset register two delay cells earlier
# Flat timing at SS missed setup by 10.2 ps from u_clkrst/lane_rst_n into u_lane4, whose path inside the
# lane is longer than its view gives. The register's clock is taken from the seventh of the ten delay
# cells of the band tap, about 52 ps earlier at SS. Its paths into the lanes keep over 200 ps of hold
# slack at FF, and those into it gain hold. The sign-off run of commit 4039f60 on that layout then read
# the clk_core port-register skew at 58.0 ps against 44.4 ps, with this register clocked at 551.9 ps
# against a mean of 610 ps.
set register [$block findInst {u_clkrst/lane_rst_n$_DFF_P_}]
set delay [$block findInst clk_core_tap_band_delay_7]
if {$register eq "NULL" || $delay eq "NULL"} { error "eco_route: lane reset register or band delay cell missing" }
set clock_pin [$register findITerm CLK]
set earlier [[$delay findITerm Y] getNet]
lappend rerouted [$clock_pin getNet] $earlier
$clock_pin disconnect
$clock_pin connect $earlier
puts "eco_route: u_clkrst/lane_rst_n clocked from [$earlier getName]"
