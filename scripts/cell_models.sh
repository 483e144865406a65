#!/usr/bin/env bash
# Simulation models of the ASAP7 cells for the project's own netlist runs
#
# usage: scripts/cell_models.sh [netlist.v ...]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
lib_dir="$flow_home/platforms/asap7/lib/NLDM"
out="${CELL_MODEL_DIR:-$root/build/cellmodels}"
export TMPDIR="${TMPDIR:-/tmp}"
mkdir -p "$out"

# Parallel simulation runs share the folder, so they take turns.
exec 9> "$out/.lock"
flock 9

# logic models from the TT libraries
# Without -lib, read_liberty turns each cell's function and ff or latch group into logic. The
# corner does not matter for the function, so only TT is read. Repeated inverters are merged and
# the unused IQNN flop of every flip-flop is dropped, which shortens netlist runs.
libs=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz | head -n 1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done

script=""
for lib in "${libs[@]}"; do
  test -f "$lib" || { echo "cell_models: missing library $lib" >&2; exit 1; }
  script+="read_liberty -ignore_miss_func $lib; "
done
script+="opt_merge; opt_clean -purge; write_verilog -noattr $out/asap7_cells.v"
yosys -q -l "$out/yosys.log" -p "$script"
sed -i '1i // Written by scripts/cell_models.sh' "$out/asap7_cells.v"

# clock gates
# read_liberty skips clock_gating_integrated_cell groups. Every ICG size and Vt is mapped onto the
# project's model of ICGx1_ASAP7_75t_L, which has the same pins and function.
{
  echo "// Written by scripts/cell_models.sh"
  for vt in LVT RVT SLVT; do
    grep -ho 'cell *(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib" \
      | sed 's/cell *(\(.*\))/\1/'
  done | grep -v '^ICGx1_ASAP7_75t_L$' | sort -u | while read -r cell; do
    echo ""
    echo "module $cell (output GCLK, input ENA, input SE, input CLK);"
    echo "  ICGx1_ASAP7_75t_L u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    echo "endmodule"
  done
} > "$out/asap7_icg.v"

# physical-only cells
# Taps, fillers and decaps have no Liberty function, and a final netlist may still list them.
{
  echo "// Written by scripts/cell_models.sh"
  for vt in L R SL; do
    for cell in TAPCELL_ASAP7_75t FILLER_ASAP7_75t FILLERxp5_ASAP7_75t DECAPx1_ASAP7_75t \
                DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t; do
      echo "module ${cell}_${vt} ();"
      echo "endmodule"
    done
  done
} > "$out/asap7_physical.v"

# command file for iverilog
cat > "$out/cells.f" <<EOF
$out/asap7_cells.v
$out/asap7_icg.v
$out/asap7_physical.v
$root/tb/models/ICGx1_ASAP7_75t_L.sv
$root/tb/models/fakeram7_256x256.sv
EOF

# models for every cell of the netlists
defined="$out/defined.txt"
cat "$out/asap7_cells.v" "$out/asap7_icg.v" "$out/asap7_physical.v" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/models/fakeram7_256x256.sv" \
  | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$defined"

status=0
for netlist in "$@"; do
  test -f "$netlist" || { echo "cell_models: no netlist $netlist" >&2; status=1; continue; }
  used="$out/used_$(basename "$netlist" .v).txt"
  grep -hoE '^\s*(\w+_ASAP7_75t_\w+|fakeram7_\w+)\s' "$netlist" | tr -d ' \t' | sort -u > "$used"
  missing="$(comm -23 "$used" "$defined")"
  if [ -n "$missing" ]; then
    echo "cell_models: $netlist uses cells without a model:" >&2
    echo "$missing" >&2
    status=1
  else
    echo "cell_models: $(wc -l < "$used") cell types of $netlist have models"
  fi
done

echo "cell_models: $(wc -l < "$defined") models in $out"
exit $status
