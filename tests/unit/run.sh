#!/usr/bin/env bash
# Builds and runs every unit testbench with Verilator and prints the pass and fail counts
# Usage: tests/unit/run.sh [bench ...]    (BENCH_DIR overrides where the benches are read from)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench_dir=${BENCH_DIR:-$root/tests/unit}
out=${OUT_DIR:-$root/build/r1/unit}
jobs=${JOBS:-2}
mkdir -p "$out"

# bench name, top module, parameters, design files
benches=(
  "ste_squarer|tb_ste_squarer||ste_squarer.sv"
  "ste_booth_mult|tb_ste_booth_mult||ste_booth_mult.sv"
  "ste_csa_tree|tb_ste_csa_tree||ste_csa_tree.sv"
  "ste_mac_lane|tb_ste_mac_lane||ste_clock_gate.sv ste_booth_mult.sv ste_csa_tree.sv ste_mac_lane.sv"
  "ste_mac_lane_n7|tb_ste_mac_lane|-GN=7|ste_clock_gate.sv ste_booth_mult.sv ste_csa_tree.sv ste_mac_lane.sv"
  "ste_mac_lane_n6|tb_ste_mac_lane|-GN=6|ste_clock_gate.sv ste_booth_mult.sv ste_csa_tree.sv ste_mac_lane.sv"
  "ste_requant|tb_ste_requant||ste_requant.sv"
  "ste_dequant|tb_ste_dequant||ste_dequant.sv"
  "ste_sqrt|tb_ste_sqrt||ste_sqrt.sv"
  "ste_norm_output|tb_ste_norm_output||ste_norm_output.sv"
)

passed=0
failed=0

for entry in "${benches[@]}"; do
  IFS='|' read -r name top params files <<< "$entry"
  if [[ $# -gt 0 && ! " $* " =~ " ${name} " ]]; then
    continue
  fi
  source_dir=$bench_dir/${name%_n[0-9]}
  build=$out/$name
  rm -rf "$build"
  sources="$root/rtl/ste_pkg.sv"
  for file in $files; do
    sources="$sources $root/rtl/$file"
  done
  if [[ $files == *ste_clock_gate.sv* ]]; then
    sources="$sources $root/tb/models/ICGx1_ASAP7_75t_L.sv"
  fi

  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -Wno-UNUSEDPARAM -j "$jobs" --top-module "$top" $params \
       -Mdir "$build" -o sim $sources "$source_dir/$top.sv" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build error (see $out/$name.build.log)"
    failed=$((failed + 1))
    continue
  fi

  if "$build/sim" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log"; then
    grep "^PASS" "$out/$name.log" | sed "s/^PASS [^:]*:/PASS $name:/"
    passed=$((passed + 1))
  else
    grep -E "FAIL|mismatch|Error" "$out/$name.log" | head -5
    echo "FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
