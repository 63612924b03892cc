#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
out=build/signoff-all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# Run one named step, with its log, and note its result
step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%T)"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    printf '%-24s pass  %5d s\n' "$name" $((SECONDS - start)) | tee -a "$summary"
  else
    failed=$((failed + 1))
    tail -n 20 "$out/$name.log"
    printf '%-24s FAIL  %5d s  %s\n' "$name" $((SECONDS - start)) "$out/$name.log" | tee -a "$summary"
  fi
}

# Show the verdict line of a sign-off run and fail on anything but a pass. The run writes
# its figures to runs/signoff.csv, so that the record follows the layouts it rebuilt.
verdict() {
  signoff run --record "$@"
  local status=$?
  [[ $status == 0 ]] || return $status
  local out_dir=${*: -1}
  grep -q '"verdict": "PASS"' "$out_dir/report.json"
}

slice=build/flow/wcc_slice/results/asap7/wcc_slice/base
top=build/flow/wcc_top/results/asap7/wcc_top/base

# Build both levels to GDS
step platform make platform
step slice-layout make slice-final
step slice-views make slice-views-final
step top-layout make top-final

# Sign off each level in both modes, with the light checks beside them
# The steps below read the final databases only and write folders of their own, so they run
# side by side, in two waves that keep to the machine's 15 cores. The slice is signed off
# before the top, since the top's levels check reads the slice's report, which a slice run
# empties first; each run takes 8 cores, and the timing scripts' sessions one each.
(
  step signoff-slice verdict signoff/wcc_slice.toml -j 8 --out build/signoff/wcc_slice
  step signoff-top verdict signoff/wcc_top.toml -j 8 --out build/signoff/wcc_top
) &
for design in "$slice/1_2_yosys.v" "$slice/6_final.odb" "$top/1_2_yosys.v" "$top/6_final.odb"; do
  level=$(basename "$(dirname "$(dirname "$design")")")
  step "vt-census-$level-$(basename "${design%.*}")" python3 scripts/vt_census.py "$design"
done
step trunk-layers python3 scripts/trunk_layers.py "$top/6_final.def"
step reset-check scripts/reset_check.sh
step hold-buffers openroad -python -no_init scripts/hold_buffers.py "$slice/4_cts.odb" "$slice/6_final.odb" \
  "$top/4_cts.odb" "$top/6_final.odb"
wait

# Project checks that take several sessions each
step scan-shift-slice scripts/scan_shift.sh wcc_slice "$slice/6_final.v" &
step scan-shift-top scripts/scan_shift.sh wcc_top "$top/6_final.v" "$slice/6_final.v" &
step clock-latency scripts/clock_latency.sh --jobs 4 &
step flat-timing scripts/flat_timing.sh --jobs 4 &
step xcheck scripts/xcheck.sh &
wait

# Count the failures from the summary, since the steps of a wave ran in subshells
failed=$(grep -c ' FAIL ' "$summary")
expected=18
steps=$(grep -c . "$summary")
if ((steps != expected)); then
  echo "signoff: $steps steps in the summary, expected $expected"
  failed=$((failed + 1))
fi
echo "signoff: $failed failed step(s), summary in $summary"
cat "$summary"
[[ $failed == 0 ]]
