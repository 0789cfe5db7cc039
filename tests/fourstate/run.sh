#!/bin/sh
# run from the project root; an optional argument names another RTL folder
set -e
rtl=${1:-rtl}
out=build/tb/fourstate
mkdir -p "$out"

# Icarus cannot read the table package's unpacked array parameters, so the RTL is first
# elaborated by Yosys and written out as plain Verilog with its processes kept. The hierarchy
# is kept because Icarus slows down badly on one flat module of this size.
sources=$(echo "$rtl"/*.sv models/*.v)
yosys -q -l "$out/yosys.log" -p "read_slang --keep-hierarchy $sources; hierarchy -top icterine_soa; proc; opt_clean; bmuxmap; demuxmap; bwmuxmap; \
  write_verilog -noattr $out/icterine_soa_rtl.v"

iverilog -g2012 -o "$out/soa_fourstate.vvp" -s soa_fourstate_tb "$out/icterine_soa_rtl.v" \
  tests/fourstate/soa_fourstate_tb.sv

vvp -n "$out/soa_fourstate.vvp" > "$out/soa_fourstate.log" 2>&1 || true
cat "$out/soa_fourstate.log"
grep -q '^FOURSTATE PASS' "$out/soa_fourstate.log"
