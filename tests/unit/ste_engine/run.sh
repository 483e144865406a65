#!/usr/bin/env bash
# Build the ste_engine unit bench for each N and run it on its own cases and on tests/cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/r3/engine_unit}
cin_list=${CIN_LIST:-8 7 6}
mkdir -p "$build"

passed=0
failed=0

run_case() {
  local name=$1
  local binary=$2
  shift 2
  local log=$build/$name.log
  "$binary" "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep -h '^CYCLES' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  see $log"
  fi
}

sources=("$root/rtl/ste_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/ste_pkg.sv" ] || sources+=("$file")
done

for cin in $cin_list; do
  obj=$build/obj_n$cin
  if ! verilator --binary --timing --assert -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      +define+STE_CIN_PER_TILE=$cin --top-module ste_engine_unit_tb --Mdir "$obj" \
      "${sources[@]}" "$root"/tb/models/*.sv "$root/tests/unit/ste_engine/ste_engine_unit_tb.sv" \
      > "$build/build_n$cin.log" 2>&1; then
    echo "FAIL  build at N = $cin, see $build/build_n$cin.log"
    failed=$((failed + 1))
    continue
  fi
  binary=$obj/Vste_engine_unit_tb

  case_dir=$build/case_n$cin
  python3 "$root/tests/unit/ste_engine/make_case.py" --out "$case_dir" --cin "$cin" --seed "$cin" --tiles 2
  run_case "own_n${cin}" "$binary" +case="$case_dir"
  run_case "own_n${cin}_stall" "$binary" +case="$case_dir" +stall=30

  # three layer-tiles, so the third FEATURES packet waits for the release of bank A
  if [ "$cin" = 8 ]; then
    case_dir=$build/case_n${cin}_three
    python3 "$root/tests/unit/ste_engine/make_case.py" --out "$case_dir" --cin "$cin" --seed 3 --tiles 3
    run_case "own_n${cin}_three" "$binary" +case="$case_dir"
  fi

  for case_dir in "$root"/tests/cases/*/; do
    [ -f "$case_dir/info.hex" ] || continue
    case_cin=$(grep -v '^//' "$case_dir/info.hex" | sed -n 5p)
    [ "$((16#$case_cin))" = "$cin" ] || continue
    run_case "cases_$(basename "$case_dir")_n$cin" "$binary" +case="$case_dir"
  done
done

echo "$passed passed, $failed failed"
