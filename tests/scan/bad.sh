#!/bin/sh
# usage, from the project root: tests/scan/bad.sh [lane netlist]
# Passes only when run.sh fails on a lane netlist whose chains 0 and 1 cross at flop 100.
netlist=${1:-build/flow/soa_lane/final.v}
out=build/scan/bad
[ -f "$netlist" ] || { echo "SCAN BAD-INPUT FAIL: missing $netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

timeout 300 env NETLIST="$netlist" BROKEN="$out/soa_lane.broken.v" POSITION=100 \
  openroad -exit -no_init -threads 4 tests/scan/break.tcl > "$out/break.log" 2>&1 \
  || { echo "SCAN BAD-INPUT FAIL: could not break the netlist, see $out/break.log"; exit 1; }
grep '^break:' "$out/break.log"

SCAN_DIR=$out/run tests/scan/run.sh soa_lane "$out/soa_lane.broken.v"
status=$?
if [ $status -ne 0 ] && grep -q '^chain  0 .*FAIL' "$out/run/simulation.log" \
   && grep -q '^chain  1 .*FAIL' "$out/run/simulation.log"; then
  echo "SCAN BAD-INPUT PASS: the broken chains were caught"
  exit 0
fi
echo "SCAN BAD-INPUT FAIL: run.sh exited with $status on the broken netlist"
exit 1
