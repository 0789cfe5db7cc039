#!/usr/bin/env bash
# smoke run of the top with the real lanes, regression engine and register block;
# checks order, tid, tlast and the reference half of every beat
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/top/tb_real
seed=${SEED:-1}
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DREAL_LANES --top-module tb_top -Mdir "$build" -o tb_top \
  rtl/soa_tables_pkg.sv $(ls rtl/*.sv | grep -v soa_tables_pkg) models/*.v tests/unit/top/tb_top.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/tb_top" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run_$seed.log"
grep -q "^PASS" "$build/run_$seed.log"
