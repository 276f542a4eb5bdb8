#!/bin/bash
# =============================================================================
# run_models.sh : generate, compile and check the Murphi models
# =============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

status=0
for model in qid_messages qid_table_pipeline; do
  rumur --threads "$threads" --deadlock-detection off \
        --output "$out/$model.c" "$here/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  if ! "$out/$model" > "$out/$model.log" 2>&1; then
    status=1
  fi
  seconds=$(( $(date +%s) - start ))

  if ! grep -q "No error found" "$out/$model.log"; then
    status=1
    echo "$model: FAIL (see $out/$model.log)"
    grep -E "failed|deadlock|Assertion|error" "$out/$model.log" | head -5
  else
    states=$(grep -E "^[[:space:]]*[0-9]+ states" "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "$model: PASS, $states (${seconds} s)"
  fi
done

exit $status
