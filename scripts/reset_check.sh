#!/usr/bin/env bash
# Reset structure check
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

usage() {
  cat <<USAGE
usage: scripts/reset_check.sh [--design FILE] [--out DIR]
  --design FILE  design.json-style file whose top, files and resets are read, with paths
                 relative to its folder (default design.json)
  --out DIR      folder for the script and log (default build/reset_check)
USAGE
}

design=$root/design.json
out=$root/build/reset_check
while (($#)); do
  case $1 in
    --design) design=$(realpath "$2"); shift ;;
    --out) out=$(realpath -m "$2"); shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "reset_check: unknown option $1"; usage; exit 2 ;;
  esac
  shift
done

fail() {
  echo "reset_check: FAIL: $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
[[ -s $design ]] || fail "missing design file $design"
mkdir -p "$out"

# Read the top, its files and its reset pins
base=$(dirname "$design")
read -r top < <(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") \
  || fail "cannot read the top from $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t resets < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for entry in [design["reset"]] + design.get("more_resets", []):
    print(entry["port"])' "$design")
((${#files[@]})) || fail "no RTL files in $design"
((${#resets[@]})) || fail "no reset ports in $design"
sources=()
for file in "${files[@]}"; do
  [[ -s $base/$file ]] || fail "missing RTL file $base/$file"
  sources+=("$base/$file")
done
for file in "$base"/rtl/models/*.sv; do
  [[ -s $file ]] && sources+=("$file")
done
echo "reset_check: $top, ${#sources[@]} files, resets ${resets[*]}"

# Write the elaboration and the queries
# The clock gate cell is a black box here. Functional mode holds test_mode at 0, which takes
# the reset synchronizers' scan bypass out of the design.
script=$out/reset_check.ys
{
  echo "read_verilog -lib $root/tests/reset_check/clock_gate_cell.v"
  echo "read_slang ${sources[*]} --top $top"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "opt_clean"
  echo "delete -port $top/test_mode"
  echo "connect -set test_mode 1'b0"
  echo "opt_expr"
  echo "opt_clean"
  echo "tee -o $out/asynchronous.txt select -list t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre t:\$adlatch t:\$dlatchsr t:\$sr"
  for reset in "${resets[@]}"; do
    echo "tee -o $out/reached_$reset.txt select -list w:$reset %coe* %co1 t:\$*dff* t:\$*dlatch* t:\$sr t:\$ff t:\$mem* t:ICG* %u %u %u %u %u %i"
  done
} > "$script"

# Elaborate and query
echo "reset_check: elaborating $top"
yosys -q -l "$out/yosys.log" -s "$script" > /dev/null 2>&1 || fail "yosys stopped, see $out/yosys.log"
status=0

# Judge the flops with an asynchronous set or reset
[[ -f $out/asynchronous.txt ]] || fail "yosys wrote no list of asynchronous flops"
count=$(grep -c . "$out/asynchronous.txt")
if ((count)); then
  echo "reset_check: $count flops with an asynchronous set or reset:"
  sed 's/^/  /' "$out/asynchronous.txt" | head -n 20
  status=1
else
  echo "reset_check: no flop with an asynchronous set or reset"
fi

# Judge what each reset pin reaches without a flop between
# Each pin may reach only the first stage of its own synchronizer.
for reset in "${resets[@]}"; do
  list=$out/reached_$reset.txt
  [[ -f $list ]] || fail "yosys wrote no list for $reset"
  mapfile -t reached < <(sed "s|^$top/||" "$list" | grep .)
  if ((${#reached[@]} == 1)) && [[ ${reached[0]} =~ reset_sync\.meta_n$ ]]; then
    echo "reset_check: $reset reaches only ${reached[0]}"
  else
    echo "reset_check: $reset reaches ${#reached[@]} sequential cells without a flop between, expected one synchronizer's first stage:"
    printf '  %s\n' "${reached[@]:0:20}"
    status=1
  fi
done

if ((status)); then
  echo "reset_check: FAIL"
else
  echo "reset_check: PASS"
fi
exit $status
