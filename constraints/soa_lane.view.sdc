source /opt/signoff/sdc.tcl

# clk_core
set core_period 888.9
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# timing view mode
# The top times the lane's clk_half ports against clk_core, and write_timing_model leaves out every port
# of a clock generated inside the block. test_mode high puts the clk_half registers on the clk_core pin
# through the clock mux, so each port gets its arcs against clk_core.
set_case_analysis 1 [get_ports test_mode]
# scan_en low keeps the flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads
# No set_driving_cell here, because write_timing_model would add the driver's delay to every arc.
set_load 5 [all_outputs]

# boundary budget
# The lane side of every port path is 40% of the clk_core period, whatever the port's clock.
set lane_side [expr {0.4 * $core_period}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {$core_period - $lane_side}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {$core_period - $lane_side}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
