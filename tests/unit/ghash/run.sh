#!/bin/sh
# Build and run the GHASH unit testbench with Verilator, and with Icarus
# when GHASH_ICARUS=1. Usage: tests/unit/ghash/run.sh [seed...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_ghash"
mkdir -p "$build"
cd "$root"

unit="rtl/ide_gf_mult.sv rtl/ide_ram_state.sv rtl/ide_ghash.sv rtl/ide_clock_gate.sv sim/fakeram7_128x64.v tests/unit/ghash/ICGx1_ASAP7_75t_R.v"
sources="$unit tests/unit/ghash/ghash_tb.sv"

echo "run.sh: linting the unit"
verilator --lint-only -Wall --top-module ide_ghash $unit

echo "run.sh: building with Verilator"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O1 --top-module ghash_tb --Mdir "$build/verilator" -o ghash_tb $sources > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

seeds=${*:-1 2 3}
for seed in $seeds; do
  echo "run.sh: Verilator run, seed $seed"
  "$build/verilator/ghash_tb" +seed=$seed > "$build/run_$seed.log" 2>&1 || { cat "$build/run_$seed.log"; exit 1; }
  cat "$build/run_$seed.log"
  grep -q "^GHASH UNIT PASS" "$build/run_$seed.log" || { echo "run.sh: seed $seed failed"; exit 1; }
done

if [ "${GHASH_ICARUS:-0}" != 1 ]; then
  echo "run.sh: Verilator runs passed, Icarus skipped"
  exit 0
fi

echo "run.sh: building with Icarus"
iverilog -g2012 -o "$build/ghash_tb.vvp" -s ghash_tb $sources
echo "run.sh: Icarus run, seed 1"
vvp -n "$build/ghash_tb.vvp" +seed=1 > "$build/icarus.log" 2>&1 || { cat "$build/icarus.log"; exit 1; }
cat "$build/icarus.log"
grep -q "^GHASH UNIT PASS" "$build/icarus.log" || { echo "run.sh: Icarus run failed"; exit 1; }
echo "run.sh: all runs passed"
