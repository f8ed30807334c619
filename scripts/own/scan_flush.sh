#!/usr/bin/env bash
# Scan chain flush
#
# Usage: scripts/own/scan_flush.sh NETLIST [OUT_DIR]
# Traces the eight chains of a stitched ide_tx netlist, shifts a random pattern
# through all of them in Icarus with the platform's cell models, and checks that
# each scan_out gives the pattern back after its chain's length, inverted once a
# flop. Ends with "scan_flush: PASS" or a FAIL line and a non-zero exit.
set -euo pipefail

netlist=${1:?usage: scan_flush.sh NETLIST [OUT_DIR]}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/own/scan_flush}
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f $netlist ]] || fail "no netlist $netlist"

# Build the cell models
echo "scan_flush: cell models in $out/models"
models=$("$root/scripts/own/cell_models.sh" "$out/models") || fail "cell models"

# Trace the chains
python3 "$root/scripts/own/scan_chains.py" "$netlist" "$out/chains.args" || fail "chains could not be traced"

# Compile
echo "scan_flush: compiling $netlist"
iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb \
  "$root/scripts/own/scan_flush_tb.sv" $models "$root"/sim/*.v "$netlist" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

# Shift
echo "scan_flush: simulating"
vvp -n "$out/scan_flush.vvp" $(cat "$out/chains.args") 2>&1 | tee "$out/sim.log" | grep -v "^VCD" || true
echo "scan_flush: $((SECONDS - start)) s"
grep -q "^scan_flush: PASS$" "$out/sim.log" || fail "see $out/sim.log"
