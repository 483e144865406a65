#!/usr/bin/env bash
# Engine testbench at CIN_PER_TILE = 6, 7 and 8 on the n6, n7 and n8 cases
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/param}
jobs=${JOBS:-3}
sources="rtl/ste_pkg.sv $(ls rtl/*.sv | grep -v '/ste_pkg.sv$')"
sources="$sources tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv tb/ste_engine_tb.sv"

passed=0
failed=0
for n in 6 7 8; do
  dir=$build/n$n
  mkdir -p "$dir"

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module ste_engine_tb +define+STE_CIN_PER_TILE=$n \
      -Mdir "$dir/obj" -o bench $sources > "$dir/build.log" 2>&1; then
    echo "n$n: FAIL, the build failed (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi

  # The bench checks every output beat and fails when CYCLES * N exceeds 240,000.
  "$dir/obj/bench" +test=case +case=n$n +period_ns=1 > "$dir/run.log" 2>&1
  last=$(grep -v '^- ' "$dir/run.log" | tail -n 1)
  cycles=$(grep -o 'CYCLES [0-9]*, bound [0-9]*' "$dir/run.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$dir/run.log"; then
    echo "n$n: PASS, ${cycles:-no CYCLES reported}"
    passed=$((passed + 1))
  else
    echo "n$n: FAIL, ${cycles:-no CYCLES reported} (see $dir/run.log)"
    grep 'BENCH FAIL\|%Error' "$dir/run.log" | head -n 5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
