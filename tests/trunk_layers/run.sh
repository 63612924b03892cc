#!/usr/bin/env bash
# Cases of the trunk layer check: a DEF it must pass, and one it must fail on both nets
# good.def and bad.def are hand-written in DEF's chained form (points and vias in one
# statement, RECT patches), as the router's own DEF writer may put them. bad.def takes the
# trunk down to M4 for 17 um and names a via whose layers the check cannot know.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")"
check=../../scripts/trunk_layers.py
status=0
if ! python3 "$check" good.def; then
  echo "trunk layer cases: FAIL, good.def did not pass"
  status=1
fi
output=$(python3 "$check" bad.def)
code=$?
echo "$output"
if [[ $code == 0 ]]; then
  echo "trunk layer cases: FAIL, bad.def passed"
  status=1
fi
for expected in "clock_trunk_2_out has 17.5 um below M6" "clock_half0_1_out: routing not parsed"; do
  if ! grep -qF "$expected" <<<"$output"; then
    echo "trunk layer cases: FAIL, bad.def did not report '$expected'"
    status=1
  fi
done
[[ $status == 0 ]] && echo "trunk layer cases: pass"
exit $status
