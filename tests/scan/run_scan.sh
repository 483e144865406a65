#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Icarus
#
# usage: tests/scan/run_scan.sh tile|engine netlist [tile_netlist]
# A netlist is a Verilog file or an OpenROAD database (.odb). An engine netlist that keeps
# ste_tile as a macro needs the tile netlist as the second file.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
level="${1:-}"
inputs=("${@:2}")

case "$level" in
  tile) top=ste_tile; chains=4; structure=() ;;
  engine) top=ste_engine; chains=17; structure=(--tile-chains 16 --pclk-chains 16) ;;
  *) echo "usage: $0 tile|engine netlist [tile_netlist]" >&2; exit 2 ;;
esac
[ ${#inputs[@]} -gt 0 ] || { echo "usage: $0 tile|engine netlist [tile_netlist]" >&2; exit 2; }

label="${LABEL:-$(basename "${inputs[0]}" | sed 's/\.[a-z]*$//')}"
out="${OUT_DIR:-$root/build/v/scan/${level}_${label}}"
mkdir -p "$out"
export TMPDIR="${TMPDIR:-/tmp}"

fail() {
  echo "scan $level $label: FAIL ($1)"
  exit 1
}

# netlists, written from the database where needed
netlists=()
for input in "${inputs[@]}"; do
  test -f "$input" || fail "no netlist $input"
  case "$input" in
    *.odb)
      netlist="$out/netlist${#netlists[@]}_$(basename "$input" .odb).v"
      NETLIST_ODB="$input" NETLIST_OUT="$netlist" \
        openroad -exit -no_init -threads 1 "$root/tests/scan/write_netlist.tcl" > "$netlist.log" 2>&1 \
        || fail "openroad could not write a netlist of $input, see $netlist.log"
      netlists+=("$netlist")
      ;;
    *) netlists+=("$input") ;;
  esac
done

model_dir="${CELL_MODEL_DIR:-$root/build/cellmodels}"
"$root/scripts/cell_models.sh" "${netlists[@]}" > "$out/cell_models.log" 2>&1 \
  || { cat "$out/cell_models.log"; fail "cell models incomplete"; }
mapfile -t models < "$model_dir/cells.f"

# chain trace
# The cells are read as black boxes here, because the trace needs only their pin directions.
script=""
for model in "${models[@]}"; do
  script+="read_verilog -sv -lib $model; "
done
for netlist in "${netlists[@]}"; do
  script+="read_verilog $netlist; "
done
script+="hierarchy -top $top; write_json $out/netlist.json"
yosys -q -l "$out/yosys.log" -p "$script" > /dev/null 2>&1 \
  || fail "yosys could not read the netlist, see $out/yosys.log"

python3 "$root/tests/scan/scan_chains.py" "$out/netlist.json" --top "$top" --chains "$chains" \
  "${structure[@]}" --out "$out/chains.txt" --list "$out/chains_list.txt" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace, see $out/trace.log"

# shift simulation
sources=("$root/rtl/ste_pkg.sv" "$root/tests/scan/scan_checker.sv" "$root/tests/scan/scan_${level}_tb.sv")
sources+=("${netlists[@]}" "${models[@]}")
iverilog -g2012 -o "$out/sim.vvp" -s "scan_${level}_tb" "${sources[@]}" > "$out/compile.log" 2>&1 \
  || { grep -E ": error:|assert|syntax" "$out/compile.log" | head -n 20; fail "iverilog could not compile, see $out/compile.log"; }

vvp -n "$out/sim.vvp" "+chains=$out/chains.txt" "+label=$label" > "$out/sim.log" 2>&1
run_status=$?
grep -E "^scan " "$out/sim.log"

if [ $run_status -ne 0 ] || ! grep -q "^scan $level $label: PASS" "$out/sim.log"; then
  grep -q "^scan $level $label: FAIL" "$out/sim.log" && exit 1
  fail "simulation ended without a result, exit status $run_status"
fi
exit 0
