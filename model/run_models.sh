#!/bin/bash
# WCC model checks

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
threads=2
limit=300
failures=0

mkdir -p "$work"
cd "$work" || exit 1

for tool in rumur gcc python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool is not installed (apt-get install -y rumur gcc python3)"
    exit 1
  fi
done

# Build one verifier from a model and a list of sed edits.
build() {
  local name=$1 source=$2 deadlock=$3
  shift 3
  sed -e '' "$@" "$root/model/murphi/$source.m" > "$name.m" || return 1
  if [ $# -gt 0 ] && cmp -s "$name.m" "$root/model/murphi/$source.m"; then
    echo "FAIL $name: the edit matched nothing in $source.m"
    return 1
  fi
  rumur --threads $threads --deadlock-detection "$deadlock" "$name.m" --output "$name.c" > "$name.rumur.log" 2>&1 \
    || { echo "FAIL $name: rumur"; cat "$name.rumur.log"; return 1; }
  gcc -std=gnu11 -O2 -mcx16 -o "$name" "$name.c" -lpthread > "$name.gcc.log" 2>&1 \
    || { echo "FAIL $name: gcc"; tail -20 "$name.gcc.log"; return 1; }
}

# Run a verifier and expect it to pass, with every cover reached.
expect_pass() {
  local name=$1 start rc
  echo "run  $name (limit ${limit} s, $threads threads)"
  start=$(date +%s)
  timeout $limit "./$name" > "$name.log" 2>&1
  rc=$?
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    return 1
  fi
  if [ $rc -ne 0 ] || ! grep -q 'No error found' "$name.log" || grep -q 'not hit' "$name.log"; then
    echo "FAIL $name: exit $rc after $seconds s, see $work/$name.log"
    grep -m3 -E 'Assertion failed|Invariant .* failed|deadlock|liveness property|not hit|undefined|error' "$name.log"
    return 1
  fi
  echo "ok   $name: $states, $seconds s"
}

# Run a broken verifier and expect it to report an error.
expect_fail() {
  local name=$1 rc
  echo "run  $name (must fail)"
  timeout $limit "./$name" > "$name.log" 2>&1
  rc=$?
  if [ $rc -eq 124 ] || grep -q 'No error found' "$name.log" \
    || ! grep -q -E 'Assertion failed|Invariant .* failed|deadlock|liveness property .* violated' "$name.log"; then
    echo "FAIL $name: the broken model was not caught"
    return 1
  fi
  echo "ok   $name fails: $(grep -m1 -E 'Assertion failed|Invariant .* failed|deadlock|liveness property' "$name.log" | sed 's/^[[:space:]]*//')"
}

# message model, lines colliding in one slice and lines in two slices
echo "== message model"
build wcc_messages wcc_messages stuck && expect_pass wcc_messages || failures=$((failures + 1))
build wcc_messages_split wcc_messages stuck -e 's/^  LINE_B_SLICE: 0;/  LINE_B_SLICE: 1;/' \
  && expect_pass wcc_messages_split || failures=$((failures + 1))

# pipeline model, with and without one-way allocation
echo "== pipeline model"
build wcc_pipeline wcc_pipeline off && expect_pass wcc_pipeline || failures=$((failures + 1))
build wcc_pipeline_one_way wcc_pipeline off -e 's/^  ONE_WAY: false;/  ONE_WAY: true;/' \
  && expect_pass wcc_pipeline_one_way || failures=$((failures + 1))

# break each model once, so that a run that cannot fail is noticed
echo "== broken models"
build broken_messages wcc_messages stuck -e 's/t\.marks\[w\] := frame\[s\]\[w\]\.buf = b;/t.marks[w] := false;/' \
  && expect_fail broken_messages || failures=$((failures + 1))
build broken_pipeline wcc_pipeline off -e 's/^  if s4\.valid & s4\.m_write then$/  if false then/' \
  && expect_fail broken_pipeline || failures=$((failures + 1))

# reference model on the directed cases, and the cases up to date
echo "== reference model"
rm -rf cases
if python3 "$root/model/gen_cases.py" --out cases > gen_cases.log 2>&1; then
  stale=0
  for file in cases/*.txt; do
    if ! cmp -s "$file" "$root/tests/cases/$(basename "$file")"; then
      echo "FAIL tests/cases/$(basename "$file") differs from model/gen_cases.py output"
      stale=1
    fi
  done
  [ $stale -eq 0 ] && echo "ok   $(ls cases/*.txt | wc -l) cases in tests/cases match model/gen_cases.py"
  failures=$((failures + stale))
else
  echo "FAIL model/gen_cases.py"
  cat gen_cases.log
  failures=$((failures + 1))
fi
generated=()
for file in cases/*.txt; do
  generated+=("$root/tests/cases/$(basename "$file")")
done
python3 "$root/model/wcc_model.py" --self-check "${generated[@]}" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures check(s) failed"
  exit 1
fi
echo "MODEL PASS"
