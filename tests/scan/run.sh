#!/bin/sh
# usage, from the project root:
#   tests/scan/run.sh soa_lane [netlist]
#   tests/scan/run.sh icterine_soa [netlist [lane netlist [lane LEF]]]
# SCAN_DIR names the output folder (default build/scan/<level>)
level=$1
case "$level" in
  soa_lane)
    netlist=${2:-build/flow/soa_lane/final.v}
    lane_netlist=$netlist
    ;;
  icterine_soa)
    netlist=${2:-build/flow/icterine_soa/final.v}
    lane_netlist=${3:-build/flow/soa_lane/final.v}
    lane_lef=${4:-build/flow/soa_lane/soa_lane.lef}
    ;;
  *)
    echo "usage: tests/scan/run.sh soa_lane|icterine_soa [netlist [lane netlist [lane LEF]]]"
    exit 2
    ;;
esac
out=${SCAN_DIR:-build/scan/$level}
platform=/opt/orfs/flow/platforms/asap7
threads=4
start=$(date +%s)

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

for file in "$netlist" "$lane_netlist" ${lane_lef:+"$lane_lef"}; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# chains traced in the netlists
timeout 300 env LEVEL=soa_lane NETLIST="$lane_netlist" TABLE="$out/soa_lane.chains" WORDS="$out/soa_lane.words" \
  REPORT="$out/soa_lane.problems" openroad -exit -no_init -threads $threads tests/scan/trace.tcl \
  > "$out/trace_soa_lane.log" 2>&1 || fail "lane trace failed, see $out/trace_soa_lane.log"
if [ "$level" = icterine_soa ]; then
  timeout 300 env LEVEL=icterine_soa NETLIST="$netlist" LANE_LEF="$lane_lef" LANE_TABLE="$out/soa_lane.chains" \
    TABLE="$out/icterine_soa.chains" WORDS="$out/icterine_soa.words" REPORT="$out/icterine_soa.problems" \
    openroad -exit -no_init -threads $threads tests/scan/trace.tcl \
    > "$out/trace_icterine_soa.log" 2>&1 || fail "top trace failed, see $out/trace_icterine_soa.log"
fi

# cell models
# Kit cells take their function from the Liberty files. Yosys cannot read the clock gate's state table,
# so every clock gate gets a copy of the project's ICGx1 model, and every scan flop a copy of the
# project's SDFH model, each under its own name. Cells without pins (tap cells, fillers) become empty
# modules.
libraries=""
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    libraries="$libraries $(ls $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2[12]* | head -n 1)"
  done
done
zcat -f $libraries | sed -n 's/^ *cell *( *\([A-Za-z0-9_]*\) *).*/\1/p' | sort -u > "$out/kit_cells"
sed -n 's/^ \([A-Za-z][A-Za-z0-9_]*\) [^ ]*  *(.*$/\1/p' "$netlist" "$lane_netlist" | sort -u > "$out/cell_types"
sed -n 's/^ \([A-Za-z][A-Za-z0-9_]*\) [^ ]*  *();$/\1/p' "$netlist" "$lane_netlist" | sort -u > "$out/pinless_types"
: > "$out/cells.v"
for cell in $(cat "$out/cell_types"); do
  case "$cell" in
    module|input|output|inout|wire|assign|soa_lane|fakeram*)
      ;;
    SDFH*)
      sed "s/SDFHx1_ASAP7_75t_R/$cell/" tests/scan/SDFHx1_ASAP7_75t_R.v >> "$out/cells.v"
      ;;
    ICG*)
      sed "s/ICGx1_ASAP7_75t_R/$cell/" models/ICGx1_ASAP7_75t_R.v >> "$out/cells.v"
      ;;
    *)
      if grep -qx "$cell" "$out/pinless_types"; then
        printf 'module %s;\nendmodule\n' "$cell" >> "$out/cells.v"
      elif ! grep -qx "$cell" "$out/kit_cells"; then
        fail "no simulation model for $cell"
      fi
      ;;
  esac
done

# shift mode model
models="$out/cells.v"
netlists="$lane_netlist"
if [ "$level" = icterine_soa ]; then
  models="$models models/fakeram_256x128.v models/fakeram7_256x256.v models/fakeram7_128x64.v"
  netlists="$lane_netlist $netlist"
fi
timeout 600 env LEVEL=$level LIBRARIES="$libraries" MODELS="$models" NETLISTS="$netlists" \
  SHIFT_MODEL="$out/shift.v" yosys -q -l "$out/yosys.log" -c tests/scan/shift.tcl > /dev/null 2>&1 \
  || fail "yosys failed, see $out/yosys.log"

# simulation
define=-DLANE_LEVEL
[ "$level" = icterine_soa ] && define=
timeout 600 verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique $define --top-module soa_scan_tb -Mdir "$out/verilator" -o soa_scan_sim \
  "$out/shift.v" tests/scan/soa_scan_tb.sv > "$out/verilator.log" 2>&1 \
  || fail "verilator failed, see $out/verilator.log"

# every flop starts at a random value, so a chain that does not carry the pattern cannot pass
timeout 300 "$out/verilator/soa_scan_sim" +words="$out/$level.words" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/simulation.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/simulation.log"
[ $status -eq 0 ] || fail "simulation exited with status $status, see $out/simulation.log"

# result
problems=$(cat "$out"/*.problems | wc -l)
if [ "$problems" -ne 0 ]; then
  cat "$out"/*.problems
  fail "$problems problems in the chain trace"
fi
grep -q '^SCAN PASS' "$out/simulation.log" || fail "simulation did not pass"
echo "SCAN PASS $level in $(($(date +%s) - start)) s"
