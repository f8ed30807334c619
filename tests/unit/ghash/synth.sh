#!/bin/sh
# Trial synthesis of the GHASH unit at the ASAP7 slow corner, then STA
# without wires at 1.0 GHz. Usage: tests/unit/ghash/synth.sh [ide_gf_mult|ide_ghash]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-ide_ghash}
build="$root/build/unit_ghash/synth_$top"
libs="$build/lib"
mkdir -p "$libs"
cd "$root"

# Unpack the slow-corner RVT libraries outside the repository
echo "synth.sh: unpacking the SS RVT libraries"
kit="$FLOW_HOME/platforms/asap7/lib/NLDM"
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$kit/asap7sc7p5t_$name.lib.gz" > "$libs/$name.lib"
done
cp "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libs/SEQ_RVT_SS_nldm_220123.lib"
cp "$kit/fakeram7_128x64.lib" "$libs/fakeram7_128x64.lib"
logic_libs=""
for lib in "$libs"/AO_* "$libs"/INVBUF_* "$libs"/OA_* "$libs"/SIMPLE_* "$libs"/SEQ_*; do
  logic_libs="$logic_libs -liberty $lib"
done

# Map for delay with the platform's cell restrictions, then buffer and size
echo "synth.sh: synthesizing $top with yosys"
cat > "$build/abc.script" <<ABC
&get -n
&st
&dch
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c
ABC
cat > "$build/abc.constr" <<ABC
set_driving_cell BUFx2_ASAP7_75t_R
set_load 3.898
ABC
cat > "$build/synth.ys" <<YOSYS
read_liberty -lib $libs/SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $libs/fakeram7_128x64.lib
read_slang --ignore-assertions --top $top rtl/ide_gf_mult.sv rtl/ide_clock_gate.sv rtl/ide_ram_state.sv rtl/ide_ghash.sv
synth -flatten -top $top
dfflibmap -liberty $libs/SEQ_RVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
abc -D 1000 -script $build/abc.script -constr $build/abc.constr $logic_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean -purge
rename -wire t:*DFF*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $build/stat.txt stat $logic_libs
write_verilog -noattr $build/netlist.v
YOSYS
yosys -q -l "$build/yosys.log" "$build/synth.ys"
grep -E "cells$|Chip area|cells" "$build/stat.txt" | head -5

# Time the two loop stages without wires
echo "synth.sh: timing with OpenSTA"
partial_clock=u_mult.partial_clk
if [ "$top" = ide_gf_mult ]; then
  partial_clock=partial_clk
fi
cat > "$build/sta.tcl" <<STA
foreach lib [glob $libs/*.lib] { read_liberty \$lib }
read_verilog $build/netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2.0 [all_outputs]
report_checks -path_delay max -group_path_count 1 -format full -digits 1 -fields {fanout}
# Find the partial-sum register by its gated clock
set clock_pins [get_pins -of_objects [get_nets $partial_clock] -filter "direction == input"]
set data_pins {}
foreach pin \$clock_pins {
  lappend data_pins [get_pins "[get_full_name [\$pin instance]]/D"]
}
puts "Stage 1: into the partial-sum register"
report_checks -path_delay max -to \$data_pins -digits 1 -fields {fanout}
puts "Stage 2: from the partial-sum register"
report_checks -path_delay max -from \$clock_pins -digits 1 -fields {fanout}
report_tns
report_wns
STA
status=0
sta -no_splash -exit "$build/sta.tcl" > "$build/sta.txt" 2>&1 || status=$?
if [ $status != 0 ] || grep -q "^Error" "$build/sta.txt"; then
  grep "^Error" "$build/sta.txt"
  echo "synth.sh: STA failed"
  exit 1
fi
grep -E "^Stage|slack|data arrival|Startpoint|Endpoint|wns|tns" "$build/sta.txt"
echo "synth.sh: reports in $build"
