#!/usr/bin/env bash
# lint of the whole rtl tree, yosys elaboration check, and a cell count of the
# top's own logic with the lanes and srams as black boxes (ASAP7 RVT, SS)
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/top/check
lib=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$build/lib"
status=0

# lint
verilator --lint-only -Wall --top-module icterine_soa rtl/soa_tables_pkg.sv \
  $(ls rtl/*.sv | grep -v soa_tables_pkg) models/*.v > "$build/lint.log" 2>&1
grep -E "^%" "$build/lint.log" | cut -c1-200
grep -q "^%Error" "$build/lint.log" && { echo "lint: FAIL"; status=1; } || echo "lint: clean"

# elaboration check
if yosys -q -l "$build/yosys_check.log" \
    -p "read_slang rtl/*.sv models/*.v --top icterine_soa; hierarchy -top icterine_soa; proc; check -assert" \
    > /dev/null 2>&1; then
  echo "yosys check: pass"
else
  grep -E "error|problem" "$build/yosys_check.log" | head -5
  echo "yosys check: FAIL"
  status=1
fi

# cell count with black boxes
for group in AO_RVT INVBUF_RVT OA_RVT SIMPLE_RVT; do
  [ -f "$build/lib/$group.lib" ] || zcat $lib/asap7sc7p5t_${group}_SS_nldm_*.lib.gz > "$build/lib/$group.lib"
done
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

{
  echo "(* blackbox *)"
  sed -n '/^module soa_lane/,/^);/p' rtl/soa_lane.sv | sed 's,//.*,,; s,/\*.*\*/,,'
  echo "endmodule"
  for macro in fakeram_256x128:8:128 fakeram7_256x256:8:256 fakeram7_128x64:7:64; do
    IFS=: read -r name abits bits <<< "$macro"
    echo "(* blackbox *)"
    echo "module $name (output logic [$((bits-1)):0] rd_out, input logic [$((abits-1)):0] addr_in, input logic we_in,"
    echo "  input logic [$((bits-1)):0] wd_in, input logic clk, input logic ce_in);"
    echo "endmodule"
  done
} > "$build/blackbox.sv"

top_rtl=$(ls rtl/*.sv | grep -v "/soa_lane\.sv$" | tr "\n" " ")
abc_libs="-liberty $seq_lib"
for group in SIMPLE_RVT INVBUF_RVT AO_RVT OA_RVT; do
  abc_libs="$abc_libs -liberty $build/lib/$group.lib"
done

if yosys -q -l "$build/synth.log" -p "read_slang --ignore-assertions $top_rtl models/AO22x2_ASAP7_75t_R.v \
    models/INVx2_ASAP7_75t_R.v $build/blackbox.sv --top icterine_soa; hierarchy -top icterine_soa;
    synth -top icterine_soa; dfflibmap -liberty $seq_lib; abc $abc_libs -D 889; opt_clean; stat" > /dev/null 2>&1; then
  cells=$(grep -E "^ +[0-9]+ cells" "$build/synth.log" | tail -1 | awk '{print $1}')
  flops=$(awk '/DFF/ {s += $1} END {print s}' <(sed -n '/=== icterine_soa ===/,$p' "$build/synth.log" | tail -80))
  echo "top own logic: $cells cells, $flops flip-flops (lanes and srams black boxes)"
else
  echo "cell count: FAIL"
  status=1
fi

exit $status
