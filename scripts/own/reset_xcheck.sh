#!/usr/bin/env bash
# Four-state reset check
#
# Usage: scripts/own/reset_xcheck.sh NETLIST [OUT_DIR]
# Simulates the ide_tx netlist in Icarus from an all-unknown start, holds both
# resets for their minimum length in functional mode, and checks that no control
# output is unknown or floating from 10 cycles after the release until 50 cycles
# after the clear walk. Ends with "reset_xcheck: PASS" or a FAIL line and a
# non-zero exit.
# REGISTER_ACCESS=1 adds register accesses from the first clk_csr cycle after
# both resets (read SCRATCH, which must hold its reset value, write and read it
# back, read ID), each of which must be acknowledged within 12 clk_csr cycles
# with known, correct data. Revision D0 uses it; the default leaves the port idle.
set -euo pipefail

netlist=${1:?usage: reset_xcheck.sh NETLIST [OUT_DIR]}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/own/reset_xcheck}
register_access=${REGISTER_ACCESS:-0}
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "reset_xcheck: FAIL, $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ $register_access == 0 || $register_access == 1 ]] || fail "REGISTER_ACCESS is $register_access, not 0 or 1"

# Build the cell models
# The memories use the project's own models, whose words start unknown.
echo "reset_xcheck: cell models in $out/models"
models=$("$root/scripts/own/cell_models.sh" "$out/models") || fail "cell models"

# Compile
echo "reset_xcheck: compiling $netlist"
parameters=()
if [[ $register_access == 1 ]]; then
  echo "reset_xcheck: register accesses after the resets"
  parameters=(-Preset_xcheck_tb.REGISTER_ACCESS=1)
fi
iverilog -g2012 "${parameters[@]}" -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$root/scripts/own/reset_xcheck_tb.sv" $models "$root"/sim/*.v "$netlist" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

# Simulate
echo "reset_xcheck: simulating"
vvp -n "$out/reset_xcheck.vvp" 2>&1 | tee "$out/sim.log" || true
echo "reset_xcheck: $((SECONDS - start)) s"
grep -q "^reset_xcheck: PASS$" "$out/sim.log" || fail "see $out/sim.log"
