#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/engine
export OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2
status=0
for taps in ${TAPS_LIST:-4 3 6}; do
  python3 "$root/tests/unit/engine/gen_vectors.py" --taps "$taps" --out "$build/vectors_t$taps"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GTAPS="$taps" \
    --top-module tb_engine --Mdir "$build/obj_t$taps" \
    "$root/rtl/soa_tables_pkg.sv" "$root/rtl/soa_booth_mult.sv" "$root/rtl/soa_coef_mult.sv" "$root/rtl/soa_fold.sv" \
    "$root/rtl/soa_fft_feed.sv" "$root/rtl/soa_fft_shuffle.sv" "$root/rtl/soa_fft16.sv" \
    "$root/rtl/soa_subband_order.sv" "$root/rtl/soa_synth_window.sv" "$root/rtl/soa_engine.sv" \
    "$root/tests/unit/engine/tb_engine.sv" > "$build/build_t$taps.log" 2>&1 || { cat "$build/build_t$taps.log"; exit 1; }
  for run in "+gaps=0" "+gaps=30" "+gaps=10 +reset_beat=300"; do
    log=$build/run_t${taps}$(echo "$run" | tr -c 'a-z0-9\n' '_').log
    # shellcheck disable=SC2086
    "$build/obj_t$taps/Vtb_engine" +vectors="$build/vectors_t$taps" $run | tee "$log"
    grep -q '^PASS' "$log" || status=1
  done
done
exit $status
