#!/usr/bin/env bash
# Mutant survivor proofs
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

out=build/mutant-proofs
mkdir -p "$out/proofs"

# List the proofs: name, SBY file, expected status
# The negative case is a mutation that changes an output, so its proof must fail with
# a counterexample; a pass there means the miter compares nothing.
proofs=(
  "pin_buf slice PASS"
  "idle_pins slice PASS"
  "mask_read slice PASS"
  "order_any slice PASS"
  "reset_credit slice PASS"
  "tap_gate top PASS"
  "top_reset top PASS"
  "negative slice FAIL"
)
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    found=""
    for entry in "${proofs[@]}"; do
      if [ "${entry%% *}" = "$name" ]; then
        found=$entry
      fi
    done
    if [ -z "$found" ]; then
      echo "mutant-proofs: no proof named $name" >&2
      exit 2
    fi
    chosen+=("$found")
  done
  proofs=("${chosen[@]}")
fi

# Run two proofs at a time, each SBY job with two processes and single-threaded z3
jobs=${MUTANT_PROOF_JOBS:-2}
start=$(date +%s)
echo "mutant-proofs: ${#proofs[@]} proofs, $jobs at a time, logs in $out/proofs"

# Build the model and run the proof of one entry
run_proof() {
  local name=$1 file=$2 expected=$3
  local log=$out/proofs/$name.log
  local begin=$(date +%s)
  echo "mutant-proofs: $name: building the model"
  if ! python3 formal/mutants/mutate.py build "$name" > "$log" 2>&1; then
    echo "mutant-proofs: $name: ERROR, the model did not build (see $log)"
    echo ERROR > "$out/proofs/$name.result"
    return
  fi
  echo "mutant-proofs: $name: proving, expected $expected"
  sby -f -j 2 -d "$out/proofs/$name" "formal/mutants/$file.sby" "$name" >> "$log" 2>&1
  local status
  status=$(cat "$out/proofs/$name/status" 2>/dev/null | awk '{print $1}')
  status=${status:-ERROR}
  local how
  how=$(grep -o "successful proof by k-induction\|returned FAIL for basecase\|Temporal induction failed\|failed assertion .* step [0-9]*" "$log" | head -n 2 | tr '\n' ' ')
  echo "mutant-proofs: $name: $status after $(($(date +%s) - begin)) s, $how"
  echo "$status" > "$out/proofs/$name.result"
}

running=0
for entry in "${proofs[@]}"; do
  read -r name file expected <<< "$entry"
  rm -f "$out/proofs/$name.result"
  run_proof "$name" "$file" "$expected" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Compare each status with its expectation
passed=0
failed=0
for entry in "${proofs[@]}"; do
  read -r name file expected <<< "$entry"
  status=$(cat "$out/proofs/$name.result" 2>/dev/null || echo ERROR)
  if [ "$status" = "$expected" ]; then
    passed=$((passed + 1))
    echo "mutant-proofs: $name: $status as expected"
  else
    failed=$((failed + 1))
    echo "mutant-proofs: $name: $status, expected $expected (see $out/proofs/$name.log)"
  fi
done
echo "mutant-proofs: done in $(($(date +%s) - start)) s"
echo "mutant-proofs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
