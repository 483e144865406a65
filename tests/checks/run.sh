#!/usr/bin/env bash
# Every own check must fail on a bad input
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_TEST_WORK:-$root/build/checks/tests}
engine=${CHECKS_ENGINE:-$root/build/engine/results/asap7/engine/base}
tile=${CHECKS_TILE:-$root/build/tile/results/asap7/tile/base}
engine_odb=${CHECKS_ENGINE_ODB:-$engine/6_final.odb}
tile_odb=${CHECKS_TILE_ODB:-$tile/6_final.odb}
tile_floorplan=${CHECKS_TILE_FLOORPLAN:-$tile/2_floorplan.odb}
sdc=${CHECKS_SDC:-$root/flow/engine/engine.sdc}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# bad inputs
doctor() {
  DOCTOR_CASE=$1 DOCTOR_IN=$2 DOCTOR_OUT=$3 openroad -exit -no_init tests/checks/doctor.tcl \
    >"$work/doctor_$1.log" 2>&1 || echo "doctor $1 failed, see $work/doctor_$1.log"
}
doctor slvt "$tile_odb" "$work/tile_slvt.odb"
doctor slice "$tile_odb" "$work/tile_slice.odb"
doctor channel "$engine_odb" "$work/engine_channel.odb"
doctor utilization "$tile_floorplan" "$work/tile_utilization.odb"
doctor clock "$tile_odb" "$work/tile_clock.v"

# Shift mode at 400 ps in place of 10 ns, which no shift path meets.
sed 's/set clk_period 10000$/set clk_period 400/' "$sdc" >"$work/engine_fast_shift.sdc"

# Each case runs one make target on its bad input and must stop make with the expected line.
run_case() {
  local name=$1 pattern=$2 target=$3
  shift 3
  make -s -f flow/checks/checks.mk "$target" CHECKS_LOG="$work/$name" "$@" >"$work/$name.out" 2>&1
  local status=$?
  local log
  log=$(ls "$work/$name"/*.log 2>/dev/null | grep -v engine_estimate | head -1)
  if [ $status -ne 0 ] && [ -n "$log" ] && grep -Eq "$pattern" "$log"; then
    echo "PASS $name: $(grep -E "$pattern" "$log" | head -1)"
  else
    echo "FAIL $name: make returned $status, expected a line matching '$pattern' (see $work/$name.out)"
    return 1
  fi
}

misses=0
run_case timing '^FAIL setup slack' checks-flat-timing-shift-slow \
  CHECKS_SDC="$work/engine_fast_shift.sdc" >"$work/timing.verdict" &
run_case clock '^FAIL skew within a tile' checks-clock-slow \
  CHECKS_TILE_NETLIST="$work/tile_clock.v" >"$work/clock.verdict" &
run_case slvt '^FAIL SLVT share' checks-slvt CHECKS_TILE_ODB="$work/tile_slvt.odb" || misses=$((misses + 1))
run_case slices '^FAIL 1 of [0-9]+ sliced flops outside' checks-slices \
  CHECKS_TILE_ODB="$work/tile_slice.odb" || misses=$((misses + 1))
run_case channels '^FAIL 1 of 14 channels over' checks-floorplan-engine \
  CHECKS_ENGINE_ODB="$work/engine_channel.odb" || misses=$((misses + 1))
run_case utilization '^FAIL utilization' checks-floorplan-tile \
  CHECKS_TILE_FLOORPLAN="$work/tile_utilization.odb" || misses=$((misses + 1))
wait
for name in timing clock; do
  cat "$work/$name.verdict"
  grep -q '^PASS' "$work/$name.verdict" || misses=$((misses + 1))
done

if [ $misses -ne 0 ]; then
  echo "checks tests: $misses checks did not fail on their bad input"
  exit 1
fi
echo "checks tests: every check failed on its bad input"
