#!/usr/bin/env bash
# Cases of the reset structure check: the design must pass, and a bad design must fail
# bad/bad_top.sv clears its synchronizer asynchronously and has a register that samples the
# reset pin itself, so the check must report both.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")"
check=../../scripts/reset_check.sh
out=../../build/reset_check_cases
status=0
if ! "$check" --out "$out/design"; then
  echo "reset check cases: FAIL, the design did not pass"
  status=1
fi
output=$("$check" --design bad/design.json --out "$out/bad")
code=$?
echo "$output"
if [[ $code == 0 ]]; then
  echo "reset check cases: FAIL, the bad design passed"
  status=1
fi
for expected in "2 flops with an asynchronous set or reset" "mrst_n reaches 3 sequential cells"; do
  if ! grep -qF "$expected" <<<"$output"; then
    echo "reset check cases: FAIL, the bad design did not report '$expected'"
    status=1
  fi
done
[[ $status == 0 ]] && echo "reset check cases: pass"
exit $status
