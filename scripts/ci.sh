#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named check, with its log under build/ci
check() {
  local name=$1
  shift
  echo "ci: $name started $(date +%T)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "ci: $name FAILED (log build/ci/$name.log)"
  fi
}

check platform flow/platform/make_platform.sh
check trunk-layer-cases tests/trunk_layers/run.sh
check reset-check tests/reset_check/run.sh

# Testbench and mutants beside the slice flow
(
  passed=0
  failed=0
  failures=()
  check bench-top signoff run signoff/wcc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-top
  check bench-slice signoff run signoff/wcc_slice.toml --only lock,design,bench,coverage --out build/signoff/ci-bench-slice
  check xcheck scripts/xcheck.sh
  check cdc-sim scripts/cdc_sim.sh -j 4
  echo "$passed $failed ${failures[*]:-}" > build/ci/bench.result
) &
bench_job=$!

check slice-place flow/common/run_stage.sh wcc_slice place NUM_CORES=6 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
slice_placed=build/flow/wcc_slice/results/asap7/wcc_slice/base/3_place.odb
check slice-vt-census-synth python3 scripts/vt_census.py build/flow/wcc_slice/results/asap7/wcc_slice/base/1_2_yosys.v
check slice-vt-census-placed python3 scripts/vt_census.py "$slice_placed"
check slice-floorplan python3 scripts/check_floorplan.py "$slice_placed" --targets flow/wcc_slice/floorplan_targets.toml \
  --config flow/wcc_slice/config.mk
check slice-early signoff run signoff/wcc_slice.toml --early "$slice_placed" --out build/signoff/ci-early-slice
check slice-views flow/wcc_slice/views.sh "$slice_placed" build/flow/wcc_slice/results/asap7/wcc_slice/base/3_place.sdc pre-tree
check top-synth flow/common/run_stage.sh wcc_top synth NUM_CORES=8
check top-vt-census python3 scripts/vt_census.py build/flow/wcc_top/results/asap7/wcc_top/base/1_2_yosys.v
check top-early signoff run signoff/wcc_top.toml --early build/flow/wcc_top/results/asap7/wcc_top/base/1_2_yosys.v \
  --out build/signoff/ci-early-top

# Collect the testbench results
wait "$bench_job"
read -r bench_passed bench_failed bench_failures < build/ci/bench.result || true
passed=$((passed + bench_passed))
failed=$((failed + bench_failed))
failures+=($bench_failures)

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
