#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/regression/regblock
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regblock --Mdir "$build/obj_dir" \
  "$root/rtl/soa_sync2.sv" "$root/rtl/soa_regblock_family.sv" "$root/rtl/soa_regblock.sv" \
  "$root/tests/unit/regblock/tb_regblock.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/obj_dir/Vtb_regblock" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
