#!/usr/bin/env bash
# Gate-level simulation models of the ASAP7 cells
#
# Usage: scripts/own/cell_models.sh OUT_DIR
# Writes run-time copies of the platform's cell models into OUT_DIR and prints
# the list of files to compile. Needs FLOW_HOME.
set -euo pipefail

out=${1:?usage: cell_models.sh OUT_DIR}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Find the kit's models
combinational=(AO INVBUF OA SIMPLE)
for group in "${combinational[@]}" SEQ; do
  matches=("$kit"/asap7sc7p5t_${group}_RVT_*.v)
  if [[ ${#matches[@]} -ne 1 || ! -f ${matches[0]} ]]; then
    echo "cell_models: no single $group model in $kit" >&2
    exit 1
  fi
done

# Copy the combinational cells for every threshold flavor
# Only RVT models ship, and the flavors share their logic.
for group in "${combinational[@]}"; do
  source_file=$(echo "$kit"/asap7sc7p5t_${group}_RVT_*.v)
  for flavor in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" "$source_file" > "$out/${group}_${flavor}.v"
  done
done

# Give the flops and latches 10 ps from clock to output
# The clock tree simulates with zero delay, so a flop behind more buffers or a
# clock gate would otherwise take its neighbor's new value in the same step.
sequential=$(echo "$kit"/asap7sc7p5t_SEQ_RVT_*.v)
sed -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$sequential" > "$out/SEQ_R.v"
if grep -q 'buf (QN\?,' "$out/SEQ_R.v" || ! grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$out/SEQ_R.v"; then
  echo "cell_models: the flop outputs in $sequential did not take the delay" >&2
  exit 1
fi

# Empty physical cells
cat > "$out/physical.v" <<'EOF'
`timescale 1ns/10ps
module TAPCELL_ASAP7_75t_R;
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
module FILLERxp5_ASAP7_75t_R;
endmodule
module FILLER_ASAP7_75t_R;
endmodule
module DECAPx1_ASAP7_75t_R;
endmodule
module DECAPx2_ASAP7_75t_R;
endmodule
module DECAPx4_ASAP7_75t_R;
endmodule
module DECAPx6_ASAP7_75t_R;
endmodule
module DECAPx10_ASAP7_75t_R;
endmodule
EOF

ls "$out"/SEQ_R.v "$out"/physical.v "$out"/{AO,INVBUF,OA,SIMPLE}_{R,L,SL}.v
