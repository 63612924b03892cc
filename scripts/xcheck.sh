#!/bin/bash
# Four-state reset check of wcc_top

set -euo pipefail
cd "$(dirname "$0")/.."

# Read the options. Each -r compiles a changed copy in place of one RTL file,
# which is how the check is shown to fail on a bad input.
out=build/xcheck
declare -A replace=()
while getopts "r:o:" option; do
  case $option in
    r) replace[${OPTARG%%=*}]=${OPTARG#*=} ;;
    o) out=$OPTARG ;;
    *) echo "xcheck: usage: $0 [-r rtl/FILE.sv=OTHER.sv]... [-o OUTDIR]" >&2; exit 2 ;;
  esac
done

# Find the tools and the kit's clock gate model
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "xcheck: FAIL, $tool not found" >&2; exit 1; }
done
cells=${FLOW_HOME:?xcheck: FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "xcheck: FAIL, no kit cell models at $cells" >&2; exit 1; }

# Take the RTL list from design.json
files=()
for file in $(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); do
  if [ -n "${replace[$file]:-}" ]; then
    echo "xcheck: $file replaced by ${replace[$file]}"
    files+=("${replace[$file]}")
    unset "replace[$file]"
  else
    files+=("$file")
  fi
done
if [ ${#replace[@]} -ne 0 ]; then
  echo "xcheck: FAIL, not an RTL file of design.json: ${!replace[*]}" >&2
  exit 1
fi
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "xcheck: FAIL, missing $file" >&2; exit 1; }
done

# Compile. Concurrent assertions are left out because Icarus does not support them.
mkdir -p "$out"
echo "xcheck: compiling ${#files[@]} RTL files, the macro models and tb/wcc_xcheck.sv into $out"
if ! iverilog -g2012 -gno-assertions -o "$out/wcc_xcheck.vvp" -s wcc_xcheck \
    "${files[@]}" rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
    -l "$cells" tb/wcc_xcheck.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log" >&2
  echo "xcheck: FAIL, compilation failed" >&2
  exit 1
fi

# Simulate
echo "xcheck: simulating"
status=0
vvp -n "$out/wcc_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^XCHECK' "$out/sim.log" || true
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, vvp exited with $status (log in $out/sim.log)" >&2
  exit 1
fi
if grep -q '^XCHECK FAIL' "$out/sim.log" || [ "$(grep '^XCHECK' "$out/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL (log in $out/sim.log)" >&2
  exit 1
fi
echo "xcheck: PASS"
