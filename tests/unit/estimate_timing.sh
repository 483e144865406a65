#!/usr/bin/env bash
# Wire-free timing estimate of one arithmetic module at the SS corner (LVT, 1000 ps, 30 ps uncertainty)
# Usage: tests/unit/estimate_timing.sh <module> [extra rtl files...]   (ABC_SCRIPT=area for the area script)
set -euo pipefail

top=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
abc_script=${ABC_SCRIPT:-speed}
out=$root/build/r1/timing/$top.$abc_script
lib=$root/build/r1/lib
mkdir -p "$out" "$lib"
export TMPDIR=/tmp

# Liberty, unpacked once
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
abc_libs=""
for file in $seq_lib $comb_libs; do
  abc_libs="$abc_libs -liberty $file"
done

sources="$root/rtl/ste_pkg.sv $* $root/rtl/$top.sv"

# Same exclusions as the platform, and no Q-output flop because the scan flops have QN only
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFASRHQNx1_ASAP7_75t_L"

# Synthesis with the platform's abc script, driver cell and load
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$out/abc.constr"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $seq_lib
  read_slang $sources --top $top
  synth -flatten -top $top
  dfflibmap -liberty $seq_lib $dont_use
  abc -script $FLOW_HOME/scripts/abc_$abc_script.script -constr $out/abc.constr -D 1000 $abc_libs $dont_use
  opt_clean -purge
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  tee -o $out/cells.txt stat $abc_libs
  write_verilog -noattr $out/netlist.v
"

# Register-to-register timing
cat > "$out/sta.tcl" <<TCL
foreach file [list $seq_lib $comb_libs] {
  read_liberty \$file
}
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
report_worst_slack -max -digits 1
exit
TCL
sta -no_init -no_splash -threads 2 "$out/sta.tcl" > "$out/timing.txt" 2>&1 || true
grep -E "Chip area|cells$|Number of cells" "$out/cells.txt" | head -3
grep -E "worst slack|slack \(" "$out/timing.txt"
