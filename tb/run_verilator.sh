#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/sim/verilator}
period_ns=${PERIOD_NS:-12.8}
threads=${THREADS:-4}
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$build/logs"

# BUILD
rtl_dir=${RTL_DIR:-rtl}
rtl=("$rtl_dir/corr_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/corr_pkg.sv" ] || rtl+=("$file")
done
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module sabine_corr_tb --Mdir "$build/obj" \
  -v "$kit/sky130_fd_sc_hd/verilog/primitives.v" -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "${rtl[@]}" -f tb/sabine_corr_tb.f > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  "$build/obj/Vsabine_corr_tb" $plusargs +period_ns="$period_ns" > "$build/logs/$name.log" 2>&1 || true
  seconds=$(awk "BEGIN {print $(date +%s.%N) - $start}")
  if [ "$(grep -v '^- \|^\s*$' "$build/logs/$name.log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$build/logs/$name.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'ERROR\|%Error' "$build/logs/$name.log")"
  fi
done < tb/bench_runs.txt
printf 'all runs %.1f s\n' "$(awk "BEGIN {print $(date +%s.%N) - $total_start}")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
