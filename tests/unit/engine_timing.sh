#!/usr/bin/env bash
# Wire-free timing estimate of the engine top's own logic at SS, with the tile and the SRAMs as black boxes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build/r5/engine_timing}
threads=${THREADS:-3}
lib=$out/lib
mkdir -p "$out" "$lib"
export TMPDIR=/tmp

# LVT SS Liberty, unpacked once
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_LVT_SS_*.lib*; do
  name=$(basename "$file" .gz)
  if [[ ! -s $lib/$name ]]; then
    if [[ $file == *.gz ]]; then
      zcat "$file" > "$lib/$name"
    else
      cp "$file" "$lib/$name"
    fi
  fi
done
seq_lib=$(ls "$lib"/asap7sc7p5t_SEQ_LVT_SS_*.lib)
comb_libs=$(echo "$lib"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_LVT_SS_*.lib)
sram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
abc_libs=""
for file in $seq_lib $comb_libs; do
  abc_libs="$abc_libs -liberty $file"
done

# The tile is hardened on its own, so only the files of the top are read and ste_tile is a stub.
tile_only="ste_tile ste_tile_ctrl ste_mac_lane ste_booth_mult ste_csa_tree ste_requant ste_sqrt
  ste_norm_output ste_xbuf ste_weight_regs ste_param_regs"
sources="$root/rtl/ste_pkg.sv"
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file" .sv)
  [[ $name == ste_pkg ]] && continue
  [[ " $(echo $tile_only) " == *" $name "* ]] && continue
  sources="$sources $file"
done

cat > "$out/ste_tile_stub.sv" <<'SV'
(* blackbox *)
module ste_tile (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               bc_valid,
  input  logic [8*ste_pkg::CIN_PER_TILE-1:0]  bc_data,
  input  logic [4:0]                         bc_ctrl,
  input  logic [32*ste_pkg::CIN_PER_TILE-1:0] wt_data,
  input  logic                               wt_load,
  input  logic                               wt_param,
  input  logic                               ga_req,
  input  logic [4:0]                         ga_sel,
  output logic [31:0]                        ga_data,
  output logic                               ga_valid,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic [3:0]                         scan_in,
  output logic [3:0]                         scan_out
);
endmodule
SV

# Same exclusions as the platform, and no Q-output flop because the scan flops have QN only
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFASRHQNx1_ASAP7_75t_L"

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"

# synthesis
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $seq_lib
  read_liberty -lib $sram_lib
  read_slang $sources $out/ste_tile_stub.sv --top ste_engine
  hierarchy -top ste_engine
  synth -flatten -top ste_engine
  rename -wire t:\$_*DFF*
  dfflibmap -liberty $seq_lib $dont_use
  abc -script $FLOW_HOME/scripts/abc_speed.script -constr $out/abc.constr -D 1000 $abc_libs $dont_use
  opt_clean -purge
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  tee -o $out/cells.txt stat $abc_libs
  write_verilog -noattr $out/netlist.v
"

# STA at SS, ideal clocks and no wire load
cat > "$out/sta.tcl" <<TCL
foreach file [list $seq_lib $comb_libs $sram_lib] {
  read_liberty \$file
}
read_verilog $out/netlist.v
link_design ste_engine

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 30 [all_clocks]

# The SRAM Liberty is typical only, so its delays carry a 10% derate.
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set_timing_derate -late 1.1 -cell_delay \$srams

set flops [all_registers -edge_triggered]
set sram_clock [get_pins -of_objects \$srams -filter "direction == input && name == clk"]
set sram_inputs [get_pins -of_objects \$srams -filter "direction == input && name != clk"]

puts "=== register to register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1

puts "=== SRAM to register"
report_checks -path_delay max -from \$sram_clock -to [all_registers -data_pins] \
  -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from \$sram_clock -to [all_registers -data_pins] -format full -digits 1

puts "=== register to SRAM"
report_checks -path_delay max -from [all_registers -clock_pins] -to \$sram_inputs \
  -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to \$sram_inputs -format full -digits 1

puts "=== clock gating"
report_checks -path_delay max -to [get_pins -hierarchical */ENA] -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# The hops between the band centre and the quarters cross up to 300 um, so they must be
# register to register with nothing but buffers between.
set hop_pins [get_pins -hierarchical -filter "name == D || name == ENA" {g_quarter* u_gather_root.captured*}]
report_checks -path_delay max -to \$hop_pins -group_path_count 100000 -endpoint_path_count 1 \
  -format full -digits 1 > $out/hops.txt

# every endpoint below 250 ps, for the summary by register
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 250 \
  -format end -digits 1 > $out/endpoints.txt

puts "=== worst"
report_worst_slack -max -digits 1
exit
TCL
sta -no_init -no_splash -threads "$threads" "$out/sta.tcl" > "$out/timing.txt" 2>&1 || true

# Summary. The top's own cells exclude the sixteen tiles and the eleven macros.
total=$(awk '/cells$/ {print $1; exit}' "$out/cells.txt")
tiles=$(awk '$3 == "ste_tile" {print $1}' "$out/cells.txt")
macros=$(awk '$3 == "fakeram7_256x256" {print $1}' "$out/cells.txt")
echo "cells: $total total, $tiles tiles, $macros macros, $((total - tiles - macros)) of the top"
grep -E "^Error" "$out/timing.txt" || true
awk '/^=== / {print; shown = 0; show = 0; next}
  /^Endpoint +Delay/ {show = 1; next}
  show && /^-+$/ {next}
  show && NF == 0 {show = 0}
  show && shown < 6 {print "  " $0; shown++}' "$out/timing.txt"
grep -E "^worst slack" "$out/timing.txt"

awk '/^Startpoint/ {paths++; logic = ""}
  /\/(Y|QN) \(/ {cell = $NF; gsub(/[()]/, "", cell); if (cell !~ /^(BUF|INV|DFF)/) logic = logic " " cell}
  /^Endpoint/ {endpoint = $2}
  /slack/ && logic != "" {print "  logic on hop to " endpoint ":" logic; bad++}
  END {printf "hops: %d paths, %d with logic\n", paths, bad}' "$out/hops.txt"

echo "registers below 250 ps of slack (worst, endpoints):"
awk '/\((MET|VIOLATED)\)/ {name = $1; sub(/\$_.*$/, "", name); gsub(/\[[0-9]+\]/, "[*]", name)
  slack = $(NF-1); if (!(name in worst) || slack < worst[name]) worst[name] = slack; count[name]++}
  END {for (name in worst) printf "  %8.1f %5d %s\n", worst[name], count[name], name}' "$out/endpoints.txt" | sort -n
