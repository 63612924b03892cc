#!/usr/bin/env bash
# Flow stages keyed on content

# Usage: run_stage.sh LEVEL STAGE [MAKE ARGUMENTS...]
# A stage is run again when the content of its inputs, or of an earlier stage's, has changed.
# Dates are not used, because a fresh checkout gives every file a new date.
set -euo pipefail
level=$1
target=$2
shift 2
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=${WCC_WORK:-$root/build/flow/$level}
results=$work/results/asap7/$level/base
stamps=$work/stamps
mkdir -p "$stamps"

stages=(synth floorplan gpl place cts grt route eco finish)
declare -A steps=(
  [synth]="do-yosys-canonicalize do-yosys do-1_synth"
  [floorplan]="do-floorplan"
  [gpl]="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
  [place]="do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
  [cts]="do-cts"
  [grt]="do-5_1_grt"
  [route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
  [eco]="run"
  [finish]="do-finish do-gds"
)
declare -A outputs=(
  [synth]=1_synth.odb
  [floorplan]=2_floorplan.odb
  [gpl]=3_3_place_gp.odb
  [place]=3_place.odb
  [cts]=4_cts.odb
  [grt]=5_1_grt.odb
  [route]=5_route_routed.odb
  [eco]=5_route.odb
  [finish]=6_final.gds
)
[[ -n ${steps[$target]:-} ]] || { echo "run_stage: unknown stage $target"; exit 2; }

# With ADOPT=1 the stages up to the target are stamped as built from the present inputs,
# without running them. This is for results built while only this script changed.
adopt=${ADOPT:-0}

# Hash a list of files by content and name
hash_files() {
  local file
  for file in "$@"; do
    [[ -f $file ]] || { echo "run_stage: missing input $file" >&2; return 1; }
    printf '%s %s\n' "${file#$root/}" "$(sha256sum < "$file" | cut -c1-64)"
  done | sha256sum | cut -c1-64
}

# Collect the inputs of synthesis and of the later stages
# The slice is keyed on the RTL files that its settings list, so that a change to the top's
# RTL or to the bench keeps the slice's layout. design.json names the bench and sign-off's
# settings, which no flow stage reads.
cd "$root"
if [[ $level == wcc_slice ]]; then
  mapfile -t level_rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/wcc_slice.json)
  ((${#level_rtl[@]})) || { echo "run_stage: no RTL files listed in designs/wcc_slice.json"; exit 1; }
else
  level_rtl=(rtl/*.sv)
fi
synth_inputs=("${level_rtl[@]}" rtl/models/*.sv flow/$level/config.mk constraints/$level.*
              flow/platform/make_platform.sh)
if [[ $level == wcc_top ]]; then
  synth_inputs+=(build/views/wcc_slice.lef build/views/wcc_slice_slow.lib build/views/wcc_slice_fast.lib flow/wcc_slice/views.sh flow/wcc_slice/views.tcl flow/wcc_slice/views_pre_tree.py
                flow/wcc_slice/views_pin_slew.py)
fi
synth_hash=$(hash_files "${synth_inputs[@]/#/$root/}")
arguments_hash=$(printf '%s\n' "$@" | sha256sum | cut -c1-64)

# Hash the layout scripts that a stage reads
# A script whose name begins with a later stage's name (cts_, grt_, route_, eco_, finish_) is read
# from that stage on, so a change to it keeps the earlier stages.
late_stages=(cts grt route eco finish)
layout_hash_for() {
  local stage=$1 file name later counted=() skip
  for file in flow/$level/* flow/common/*; do
    name=$(basename "$file")
    [[ $name == run_stage.sh ]] && continue
    # The slice's view writers read the finished layout and feed the top's synthesis key
    [[ $name == views* ]] && continue
    skip=0
    for later in "${late_stages[@]}"; do
      [[ $name == "${later}_"* ]] || continue
      skip=1
      local seen=0 each
      for each in "${stages[@]}"; do
        [[ $each == "$later" ]] && break
        [[ $each == "$stage" ]] && { seen=1; break; }
      done
      [[ $seen == 0 ]] && skip=0
    done
    [[ $skip == 0 ]] && counted+=("$root/$file")
  done

  # The top's tree is balanced to the slice's register arrival, which only a slice view
  # written after the slice's tree gives
  if [[ $level == wcc_top && $stage != floorplan && $stage != gpl && $stage != place ]]; then
    counted+=("$root/build/views/wcc_slice_latency.txt")
  fi
  hash_files "${counted[@]}"
}

previous=$synth_hash$arguments_hash
rebuild=0
for stage in "${stages[@]}"; do
  [[ $stage == synth ]] && inputs="" || inputs=$(layout_hash_for "$stage")
  key=$(printf '%s %s %s\n' "$previous" "$inputs" "$stage" | sha256sum | cut -c1-64)
  if [[ $rebuild == 0 && -f $stamps/$stage && $(cat "$stamps/$stage") == "$key" && -f $results/${outputs[$stage]} ]]; then
    echo "run_stage: $level $stage is up to date"
  elif [[ $adopt == 1 ]]; then
    [[ -f $results/${outputs[$stage]} ]] || { echo "run_stage: cannot adopt $level $stage without ${outputs[$stage]}"; exit 1; }
    echo "$key" > "$stamps/$stage"
    echo "run_stage: $level $stage adopted"
  else
    rebuild=1
    # forget this stage and every later one
    found=0
    for later in "${stages[@]}"; do
      [[ $later == "$stage" ]] && found=1
      [[ $found == 1 ]] && rm -f "$stamps/$later"
    done
    log=$work/$stage.log
    echo "run_stage: $level $stage started $(date +%T), log $log"
    start=$SECONDS
    # shellcheck disable=SC2086
    # Run a level's timing ECO on the routed database, or pass the database on without one
    extra=()
    if [[ $stage == eco ]]; then
      if [[ -f $root/flow/$level/eco_timing.tcl ]]; then
        extra=(RUN_SCRIPT="$root/flow/$level/eco_timing.tcl" RUN_LOG_NAME_STEM=eco)
      else
        cp "$results/5_route_routed.odb" "$results/5_route.odb"
        echo "$key" > "$stamps/$stage"
        echo "run_stage: $level $stage has no script, the routed database goes on unchanged"
        previous=$key
        [[ $stage == "$target" ]] && break
        continue
      fi
    fi
    if ! make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" "$@" "${extra[@]}" ${steps[$stage]} > "$log" 2>&1; then
      tail -n 30 "$log"
      echo "run_stage: $level $stage FAILED after $((SECONDS - start)) s"
      exit 1
    fi
    # Keep the routed database, which the timing ECO reads
    [[ $stage == route ]] && cp "$results/5_route.odb" "$results/5_route_routed.odb"
    [[ -f $results/${outputs[$stage]} ]] || { echo "run_stage: $level $stage left no ${outputs[$stage]}"; exit 1; }
    echo "$key" > "$stamps/$stage"
    echo "run_stage: $level $stage done in $((SECONDS - start)) s"
  fi
  previous=$key
  [[ $stage == "$target" ]] && break
done
