#!/usr/bin/env bash
# Four-state reset simulation in Icarus, on the RTL or on a netlist
#
# usage: tests/fourstate/run_fourstate.sh tile|engine [netlist [tile_netlist]]
# Without a netlist the RTL in rtl/ (or RTL_DIR) is simulated. A netlist is a Verilog file or an
# OpenROAD database (.odb). An engine netlist that keeps ste_tile as a macro needs the tile
# netlist as the second file.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
level="${1:-}"
netlists=("${@:2}")
rtl_dir="${RTL_DIR:-$root/rtl}"

case "$level" in
  tile|engine) ;;
  *) echo "usage: $0 tile|engine [netlist [tile_netlist]]" >&2; exit 2 ;;
esac

if [ ${#netlists[@]} -eq 0 ]; then
  label="${LABEL:-rtl}"
else
  label="${LABEL:-$(basename "${netlists[0]}" | sed 's/\.[a-z]*$//')}"
fi
out="${OUT_DIR:-$root/build/v/fourstate/${level}_${label}}"
mkdir -p "$out"

fail() {
  echo "fourstate $level $label: FAIL ($1)"
  exit 1
}

# sources
# The package comes first because the testbench takes CIN_PER_TILE from it, in netlist runs too.
sources=("$rtl_dir/ste_pkg.sv" "$root/tests/fourstate/fourstate_${level}_tb.sv")
if [ ${#netlists[@]} -eq 0 ]; then
  for file in "$rtl_dir"/*.sv; do
    [ "$(basename "$file")" = ste_pkg.sv ] || sources+=("$file")
  done
  sources+=("$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram7_256x256.sv")
else
  # A database is written out as Verilog first.
  files=()
  for netlist in "${netlists[@]}"; do
    test -f "$netlist" || fail "no netlist $netlist"
    case "$netlist" in
      *.odb)
        written="$out/netlist${#files[@]}_$(basename "$netlist" .odb).v"
        NETLIST_ODB="$netlist" NETLIST_OUT="$written" \
          openroad -exit -no_init -threads 1 "$root/tests/scan/write_netlist.tcl" > "$written.log" 2>&1 \
          || fail "openroad could not write a netlist of $netlist, see $written.log"
        files+=("$written")
        ;;
      *) files+=("$netlist") ;;
    esac
  done
  netlists=("${files[@]}")
  "$root/scripts/cell_models.sh" "${netlists[@]}" > "$out/cell_models.log" 2>&1 \
    || { cat "$out/cell_models.log"; fail "cell models incomplete"; }
  sources+=("${netlists[@]}")
  while read -r model; do
    sources+=("$model")
  done < "${CELL_MODEL_DIR:-$root/build/cellmodels}/cells.f"
fi

# compile and run
iverilog -g2012 -o "$out/sim.vvp" -s "fourstate_${level}_tb" "${sources[@]}" > "$out/compile.log" 2>&1
compile_status=$?
grep -v "sorry: constant selects" "$out/compile.log" | grep -E ": error:|assert|syntax" | head -n 20
[ $compile_status -eq 0 ] || fail "iverilog could not compile the sources, see $out/compile.log"

vvp -n "$out/sim.vvp" "+label=$label" > "$out/sim.log" 2>&1
run_status=$?
grep -v "^VCD" "$out/sim.log" | tail -n 25

if [ $run_status -ne 0 ] || ! grep -q "^fourstate $level $label: PASS" "$out/sim.log"; then
  grep -q "^fourstate $level $label: FAIL" "$out/sim.log" && exit 1
  fail "simulation ended without a result, exit status $run_status"
fi
exit 0
