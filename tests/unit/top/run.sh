#!/bin/sh
# Build and run the smoke testbench of ide_tx with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit_top"
mkdir -p "$build"
cd "$root"
echo "building smoke testbench in $build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb ${DEPTH:+-GHOLD_DEPTH=$DEPTH} -Mdir "$build/obj" -o top_smoke_tb \
  tests/unit/top/top_smoke_tb.sv tests/unit/top/ICGx1_ASAP7_75t_R.v rtl/*.sv sim/*.v \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "running"
"$build/obj/top_smoke_tb" "$@" | tee "$build/run.log"
tail -1 "$build/run.log" | grep -q "^BENCH PASS"
