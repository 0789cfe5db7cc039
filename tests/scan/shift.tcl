# usage: yosys -c tests/scan/shift.tcl with LEVEL, LIBRARIES, MODELS, NETLISTS and SHIFT_MODEL set
set level $::env(LEVEL)

# cell functions
# The kit's scan flop is replaced by the project's model, whose SE mux folds away once scan_en is tied.
foreach library $::env(LIBRARIES) {
  yosys read_liberty -ignore_miss_func $library
}
yosys delete SDFH*
foreach file $::env(MODELS) {
  yosys read_verilog $file
}
foreach file $::env(NETLISTS) {
  yosys read_verilog $file
}
yosys hierarchy -check -top $level
yosys proc

# cells into their level, lanes and SRAMs kept
if {$level eq "icterine_soa"} {
  yosys setattr -mod -set keep_hierarchy 1 soa_lane fakeram*
}
yosys flatten

# scan_en tied high
# scan_en stays a port but no longer drives anything, so the logic that only reaches the flops' D pins
# is removed. test_mode still comes from the testbench.
set modules [expr {$level eq "icterine_soa" ? {soa_lane icterine_soa} : {soa_lane}}]
foreach module $modules {
  yosys cd $module
  yosys rename scan_en scan_en_tied
  yosys cd ..
  yosys delete -port $module/scan_en_tied
  yosys cd $module
  yosys connect -nounset -set scan_en_tied 1'b1
  yosys add -input scan_en 1
  yosys cd ..
}
yosys opt -fast
yosys opt_clean -purge
yosys stat
yosys write_verilog -noattr $::env(SHIFT_MODEL)
