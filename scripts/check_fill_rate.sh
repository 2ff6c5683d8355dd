#!/usr/bin/env bash
# one fill beat in every clk_core cycle with each page's fragments back to
# back, on three seeds: offsets in a random order and grouped by bank pair,
# each without and with 30% of the misses promoted, a random order with every
# miss promoted, and a page without a waiter after a run of waited-on pages
# usage: scripts/check_fill_rate.sh [RTL_FOLDER]
set -euo pipefail
rtl=${1:-rtl}
out=build/checks/fill_rate
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

sources=$(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl/|" | tr '\n' ' ')
bench=$(jq -r '.bench.files[]' design.json | tr '\n' ' ')

timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module canberra_fs_tb --Mdir "$out/obj" -o bench -j 4 --output-split 5000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v \
  $sources $bench > "$out/build.log" 2>&1 ||
  { echo "fill_rate: FAIL, verilator stopped, see $out/build.log"; exit 1; }

status=0
tests="random_order waiters_random_order grouped_order waiters_grouped_order all_waiters_random_order plain_after_waiters"
for test in $tests; do
  label=${test//_/ }
  for seed in 1 2 3; do
    log="$out/${test}_seed_$seed.log"
    timeout 600 "$out/obj/bench" +test=$test +seed=$seed +period_ns=1.111 > "$log" 2>&1 || true
    figure=$(grep "^$label: .* fill beats" "$log" || echo "$label: no figure printed")
    if grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "fill_rate: $test seed $seed pass, $figure"
    else
      echo "fill_rate: $test seed $seed FAIL, $figure; $(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then echo "fill_rate: PASS"; else echo "fill_rate: FAIL"; fi
exit $status
