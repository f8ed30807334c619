#!/bin/bash
# Murphi models of ide_tx
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
models="$root/model/murphi"
out="${MURPHI_BUILD:-$root/build/murphi}"
threads="${MURPHI_THREADS:-4}"
limit="${MURPHI_TIMEOUT:-300}"

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (install the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"

# Each line: model, fault number, expected result. Fault 0 is the design as
# specified. A fault expected to pass is a rule that this model shows is not
# needed at its level of detail.
cases="
ide_tx_message 0 pass
ide_tx_message 1 fail
ide_tx_message 2 pass
ide_tx_message 3 fail
ide_tx_message 4 fail
ide_tx_message 5 fail
ide_tx_message 6 pass
ide_tx_message 7 fail
ide_tx_message 8 fail
ide_tx_message 9 fail
ide_tx_message 10 fail
ide_tx_message 11 fail
ide_tx_message 12 fail
ide_tx_message 13 pass
ide_tx_message 14 pass
ide_tx_message 15 fail
ide_tx_pipeline 0 pass
ide_tx_pipeline 1 fail
ide_tx_pipeline 2 pass
ide_tx_pipeline 3 pass
ide_tx_pipeline 4 fail
ide_tx_pipeline 5 pass
ide_tx_pipeline 6 fail
ide_tx_pipeline 7 fail
"
# select cases by model, or by model and fault ("ide_tx_pipeline 4")
if [ $# -gt 0 ]; then
  selected=""
  for pattern in "$@"; do
    selected="$selected
$(echo "$cases" | grep -E "^$pattern( |$)")"
  done
  cases="$selected"
fi

failures=0
summary="$out/summary.txt"
: > "$summary"
while read -r model fault expect; do
  [ -z "$model" ] && continue
  name="${model}_f${fault}"
  echo "== $model fault $fault, expected to $expect"

  # insert the fault
  sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$models/$model.m" > "$out/$name.m"
  if ! grep -q "^  FAULT: $fault;" "$out/$name.m"; then
    echo "FAIL: no FAULT constant in $model.m"
    failures=$((failures + 1))
    continue
  fi

  # generate and compile the verifier
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 ||
     ! gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name did not build, see $out/$name.gen.log and $name.cc.log"
    failures=$((failures + 1))
    continue
  fi

  # run it
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc '0-9')
  error=$(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    result=timeout
  elif grep -q 'No error found' "$out/$name.log" && [ $status -eq 0 ]; then
    result=pass
  elif grep -q 'error(s) found' "$out/$name.log"; then
    result=fail
    if [ -z "$error" ]; then
      error=$(grep -E 'not hit' "$out/$name.log" | head -1 | sed 's/^[[:space:]]*//')
    fi
  else
    result=crash
  fi

  line="$model fault $fault: $result in ${seconds} s, ${states:-?} states${error:+, $error}"
  echo "$line"
  echo "$line" >> "$summary"
  if [ "$result" != "$expect" ]; then
    echo "FAIL: expected $expect, see $out/$name.log"
    failures=$((failures + 1))
  fi
done <<< "$cases"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures case(s) of the Murphi models did not give the expected result"
  exit 1
fi
echo "PASS: every Murphi case gave the expected result (summary in $summary)"
