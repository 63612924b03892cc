#!/bin/bash
# Clock-crossing simulation of wcc_top

set -euo pipefail
cd "$(dirname "$0")/.."

# Any exit before the verdict, a failed command included, is a failure
verdict=
trap '[ -n "$verdict" ] || echo "CDC SIM FAIL"' EXIT

usage() {
  echo "usage: $0 [-r DIR] [-n SEEDS] [-f FIRST_SEED] [-s STEPS] [-w WINDOW_PS] [-j JOBS] [-o OUTDIR] [-a]" >&2
  echo "  -r DIR     take the RTL from DIR/rtl instead of rtl (for example a git archive of another commit)" >&2
  echo "  -n SEEDS   seeds for each reset length of the margin sweep, twice as many at the minimum lengths (default 4)" >&2
  echo "  -f SEED    first seed (default 1)" >&2
  echo "  -s STEPS   reset steps in each run (default 80)" >&2
  echo "  -w PS      metastability window of the synchronizer models in ps (default 40)" >&2
  echo "  -j JOBS    runs in parallel (default 4)" >&2
  echo "  -o OUTDIR  compiled model and logs (default build/cdc)" >&2
  echo "  -a         judge the margin sweep below the minimum lengths too" >&2
}

# Read the options
rtl_root=.
seeds=4
first_seed=1
steps=80
window=40
jobs=4
out=build/cdc
judge_margin=0
while getopts "r:n:f:s:w:j:o:ah" option; do
  case $option in
    r) rtl_root=$OPTARG ;;
    n) seeds=$OPTARG ;;
    f) first_seed=$OPTARG ;;
    s) steps=$OPTARG ;;
    w) window=$OPTARG ;;
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    a) judge_margin=1 ;;
    *) usage; exit 2 ;;
  esac
done
for number in "$seeds" "$first_seed" "$steps" "$window" "$jobs"; do
  if ! [[ $number =~ ^[0-9]+$ ]] || [ "$number" -eq 0 ]; then
    echo "cdc-sim: '$number' is not a positive whole number" >&2
    usage
    exit 2
  fi
done

fail() {
  echo "cdc-sim: $*" >&2
  exit 1
}

# Find the tools and the kit's clock gate model
for tool in iverilog vvp python3 timeout xargs; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$cells" ] || fail "no kit cell models at $cells"

# Take the RTL list from design.json, with the synchronizer models in place of the synchronizers
files=()
for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
  case $file in
    rtl/wcc_sync.sv) files+=(tb/cdc/wcc_sync.sv) ;;
    rtl/wcc_reset_sync.sv) files+=(tb/cdc/wcc_reset_sync.sv) ;;
    *) files+=("$rtl_root/$file") ;;
  esac
done
files+=("$rtl_root/rtl/models/fakeregfile_128x64.sv" "$rtl_root/rtl/models/fakeregfile_64x64.sv")
for file in "${files[@]}" "$rtl_root/rtl/wcc_sync.sv" "$rtl_root/rtl/wcc_reset_sync.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "cdc-sim: RTL from $rtl_root/rtl, synchronizer models from tb/cdc, window $window ps"

# Match the models to the synchronizers that they replace. Older RTL gave wcc_sync a reset port and
# asserted wcc_reset_sync asynchronously.
defines=()
if grep -Eq '^\s*input\s+logic\s+rst_n\b' "$rtl_root/rtl/wcc_sync.sv"; then
  defines+=(-DCDC_SYNC_RESET_PORT)
  echo "cdc-sim: wcc_sync has a reset port, so its model takes one"
fi
if grep -Eq 'negedge\s+rst_in_n' "$rtl_root/rtl/wcc_reset_sync.sv"; then
  defines+=(-DCDC_RESET_SYNC_ASYNC)
  echo "cdc-sim: wcc_reset_sync asserts asynchronously, so its model does"
fi

# Compile. Concurrent assertions are left out because Icarus does not support them.
mkdir -p "$out"
rm -f "$out"/run_*.log "$out"/run_*.status
echo "cdc-sim: compiling ${#files[@]} files and tb/cdc/wcc_cdc_tb.sv into $out"
if ! iverilog -g2012 -gno-assertions "${defines[@]}" -o "$out/wcc_cdc_tb.vvp" -s wcc_cdc_tb \
    "${files[@]}" -l "$cells" tb/cdc/wcc_cdc_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log" >&2
  fail "compilation failed"
fi

# List the runs: the minimum reset lengths (mrst_n 8 mclk cycles, hrst_n 4 hclk cycles), then
# the margin sweep down to 5 and 2.
lengths=("8 4" "7 3" "6 2" "5 2")
runs=()
for pair in "${lengths[@]}"; do
  count=$seeds
  [ "$pair" == "8 4" ] && count=$((2 * seeds))
  for ((k = 0; k < count; k++)); do
    runs+=("$pair $((first_seed + k))")
  done
done
echo "cdc-sim: ${#runs[@]} runs of $steps reset steps, $jobs at a time"

# Run each simulation under a time limit and report it as it ends
run_one() {
  local mrst=$1 hrst=$2 seed=$3
  local log=$out/run_${mrst}_${hrst}_$seed.log
  local status=0
  timeout 900 vvp -n "$out/wcc_cdc_tb.vvp" +seed=$seed +steps=$steps +mrst_cycles=$mrst +hrst_cycles=$hrst \
    +meta_window=$window > "$log" 2>&1 || status=$?
  echo "$status" > "$out/run_${mrst}_${hrst}_$seed.status"
  local result
  result=$(grep -m 1 '^CDC RESULT' "$log" | cut -d: -f1 || true)
  echo "cdc-sim: mrst_n $mrst hrst_n $hrst seed $seed ended with status $status: ${result:-no result line}"
}
export -f run_one
export out steps window
start=$(date +%s)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"'
seconds=$(($(date +%s) - start))

# Judge every run from its log. A run passes only with exit status 0, one PASS line and no error.
# The runs at the minimum lengths decide the verdict. The runs below them show the margin, and
# decide it only with -a, since the interface document, section Resets at the ports, asks for
# resets of at least 8 mclk and 4 hclk cycles.
passed=0
failed=0
margin_passed=0
margin_failed=0
failed_runs=()
for run in "${runs[@]}"; do
  read -r mrst hrst seed <<< "$run"
  log=$out/run_${mrst}_${hrst}_$seed.log
  status=$(cat "$out/run_${mrst}_${hrst}_$seed.status" 2> /dev/null || echo missing)
  judged=1
  [ "$mrst $hrst" != "8 4" ] && [ "$judge_margin" == 0 ] && judged=0
  if [ "$status" == 0 ] && [ "$(grep -c '^CDC RESULT PASS' "$log")" == 1 ] && ! grep -q '^CDC ERROR' "$log" \
      && ! grep -q '^CDC RESULT FAIL' "$log"; then
    if [ $judged == 1 ]; then passed=$((passed + 1)); else margin_passed=$((margin_passed + 1)); fi
  else
    if [ $judged == 1 ]; then failed=$((failed + 1)); else margin_failed=$((margin_failed + 1)); fi
    failed_runs+=("$log")
  fi
done

# Summarize by reset length, and count the errors of each kind
echo "cdc-sim: results by reset length ($seconds s)"
python3 - "$out" "${lengths[@]}" << 'EOF'
import collections, glob, re, sys
out = sys.argv[1]
kinds = collections.Counter()
print(f"cdc-sim:   {'mrst_n':<8} {'hrst_n':<8} {'runs':>6} {'passed':>6} {'errors':>6} {'resets':>8} {'loads':>8} {'snapshots':>10}")
for pair in sys.argv[2:]:
    mrst, hrst = pair.split()
    runs = passes = errors = resets = loads = snapshots = 0
    for log in glob.glob(f"{out}/run_{mrst}_{hrst}_*.log"):
        runs += 1
        text = open(log).read()
        for line in re.findall(r"^CDC ERROR \d+ ps: (.*)$", text, re.M):
            kinds[re.sub(r"\d+", "N", re.sub(r"^step \d+: ", "", line))] += 1
        match = re.search(r"^CDC RESULT (PASS|FAIL) .*?errors (\d+), mclk resets (\d+), hclk resets (\d+), "
                          r".*?settings loads (\d+), snapshots (\d+)", text, re.M)
        if match is None:
            continue
        passes += match.group(1) == "PASS"
        errors += int(match.group(2))
        resets += int(match.group(3)) + int(match.group(4))
        loads += int(match.group(5))
        snapshots += int(match.group(6))
    print(f"cdc-sim:   {mrst:<8} {hrst:<8} {runs:6} {passes:6} {errors:6} {resets:8} {loads:8} {snapshots:10}")
for kind, count in kinds.most_common():
    print(f"cdc-sim: {count:6} x {kind}")
EOF

# Show the first errors of each failing run
for log in "${failed_runs[@]}"; do
  echo "cdc-sim: $log failed:"
  if grep -q '^CDC ERROR' "$log"; then
    grep '^CDC ERROR' "$log" | head -n 5 | sed 's/^/cdc-sim:   /'
  else
    tail -n 5 "$log" | sed 's/^/cdc-sim:   /'
  fi
done

echo "cdc-sim: $passed passed, $failed failed of the runs judged"
if [ "$judge_margin" == 0 ]; then
  echo "cdc-sim: margin sweep below the minimum lengths, not judged: $margin_passed passed, $margin_failed failed"
fi
verdict=done
if [ "$failed" -ne 0 ] || [ $((passed + margin_passed + margin_failed)) -ne "${#runs[@]}" ] || [ "$passed" -eq 0 ]; then
  echo "CDC SIM FAIL"
  exit 1
fi
echo "CDC SIM PASS"
