#!/bin/sh
# usage, from the project root: tests/gatesim/divider_phase.sh LOG NETLIST...
# The netlists are the top's and the lane's, and any further modules they use. Work files go to the
# folder named like LOG without .log.
log=$1
shift
out=${log%.log}
stdcell=/opt/orfs/flow/platforms/asap7/verilog/stdcell
start=$(date +%s)

mkdir -p "$(dirname "$log")"
: > "$log"

fail() {
  echo "FAIL divider phase: $*" | tee -a "$log"
  exit 1
}

for file in "$@" $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v models/fakeram_256x128.v; do
  [ -f "$file" ] || fail "missing $file"
done

# memory cap, the compile takes about 6 GB
ulimit -v 10000000

for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# cell models
# The kit has Verilog for the RVT cells only. The L and SL cells have the same function, so they are
# copies under their own names. Each model keeps its function and loses its timing section (the
# specify block and the gates that only feed its conditions), and the delayed_ nets of the timing
# checks become the pins themselves.
# Every flop output gets a 10 ps delay. With zero delay a flop on a short clock path could change its
# output before a flop on a longer path of the same edge has sampled it.
{
  for vt in R L SL; do
    for file in $stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
      if [ $vt = R ]; then
        cat "$file"
      else
        sed -n '/^`celldefine/,/^`endcelldefine/p' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
      fi
    done
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $cell $vt
    done
  done
} | awk '
  /^module / { body = 1 }
  body && /\/\/ Timing/ { timing = 1 }
  /^endmodule/ { body = 0; timing = 0 }
  timing || (/^[ \t]*wire delayed_/ && !/__bar/) { next }
  { gsub(/delayed_/, ""); print }
' | sed 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' > "$out/cells.v"
delayed=$(grep -c 'buf #0.01 (QN' "$out/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop output found in the cell models"
echo "cell models: $(grep -c '^module' "$out/cells.v") modules, $delayed flops with an output delay" >> "$log"

# cells in place
# Every cell of the netlists becomes the gates of its model, and the cells without pins are left out.
netlists=""
index=0
for file in "$@"; do
  index=$((index + 1))
  timeout 600 python3 tests/gatesim/inline_cells.py "$out/cells.v" "$out/primitives.v" "$file" \
    "$out/netlist_$index.v" >> "$log" 2>&1 || fail "could not put the cells of $file in place"
  netlists="$netlists $out/netlist_$index.v"
done

# compile and run
timeout 1200 iverilog -g2012 -o "$out/divider_phase.vvp" -s divider_phase_tb \
  tests/gatesim/divider_phase_tb.sv "$out/primitives.v" \
  models/fakeram_256x128.v models/fakeram7_256x256.v models/fakeram7_128x64.v $netlists \
  > "$out/iverilog.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog exited with status $status, see $out/iverilog.log"
echo "compiled in $(($(date +%s) - start)) s" >> "$log"

timeout 1800 vvp -n "$out/divider_phase.vvp" > "$out/simulation.log" 2>&1
status=$?
grep "^pulse" "$out/simulation.log" >> "$log"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out/simulation.log"
echo "finished in $(($(date +%s) - start)) s" >> "$log"

last=$(grep -E '^(PASS|FAIL)' "$out/simulation.log" | tail -n 1)
case "$last" in
  PASS*) echo "$last"; echo "$last" >> "$log" ;;
  FAIL*) echo "$last"; echo "$last" >> "$log"; exit 1 ;;
  *) fail "the simulation did not reach its end, see $out/simulation.log" ;;
esac
