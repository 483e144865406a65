#!/usr/bin/env bash
# Builds and runs the periphery unit benches and prints the total of test cases passed and failed.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/r4/ste_periphery}
threads=${THREADS:-2}
mkdir -p "$build"

common=(
  "$root/rtl/ste_pkg.sv"
  "$root/rtl/ste_sync.sv"
  "$root/rtl/ste_reset_sync.sv"
  "$root/rtl/ste_clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
)

declare -A sources
sources[tb_apb_crossings]="$root/rtl/ste_apb_regs.sv $root/rtl/ste_cdc_start.sv $root/rtl/ste_cdc_status.sv"
sources[tb_input_stream]="$root/rtl/ste_dequant.sv $root/rtl/ste_input_stream.sv"
sources[tb_output_stream]="$root/rtl/ste_output_stream.sv"

benches=${*:-"tb_apb_crossings tb_input_stream tb_output_stream"}
total_passed=0
total_failed=0

for bench in $benches; do
  log="$build/$bench.log"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$build/$bench" \
      "${common[@]}" ${sources[$bench]} "$root/tests/unit/ste_periphery/$bench.sv" \
      > "$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed (see $build/$bench.build.log)"
    total_failed=$((total_failed + 1))
    continue
  fi
  "$build/$bench/V$bench" +seed=${SEED:-1} > "$log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "$bench: no result line (see $log)"
    total_failed=$((total_failed + 1))
    continue
  fi
  grep -E '^(FAIL|  check failed)' "$log" | head -n 20
  echo "$bench: $summary"
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
