#!/usr/bin/env bash
# mclk insertion delay and skew across both levels
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

top_results=build/flow/wcc_top/results/asap7/wcc_top/base
slice_results=build/flow/wcc_slice/results/asap7/wcc_slice/base
out=build/clock_latency
dev=build/flat_timing/dev
top_netlist=$top_results/6_final.v
slice_netlist=$slice_results/6_final.v
top_spef=$top_results/6_final.spef
slice_spef=$slice_results/6_final.spef
slice_views=build/views
corners="SS FF"
parallel=3
timeout=3600
max_insertion=595
max_skew=100

usage() {
  cat <<EOF
usage: scripts/clock_latency.sh [options]
  --top-netlist FILE    top netlist (default $top_netlist)
  --slice-netlist FILE  slice netlist (default $slice_netlist)
  --top-spef FILE       top SPEF; {corner} is replaced by SS or FF (default $top_spef)
  --slice-spef FILE     slice SPEF, read for every slice instance; {corner} as above
                        (default $slice_spef)
  --slice-views DIR     folder of wcc_slice_slow.lib and wcc_slice_fast.lib, which time the
                        top alone (default $slice_views)
  --dev                 measure the netlists, placement SPEFs and views in $dev
                        (written by scripts/flat_timing.sh --write-dev)
  --max-insertion PS    insertion delay limit at SS (default $max_insertion)
  --max-skew PS         skew limit at SS (default $max_skew)
  --corners LIST        corners to measure (default "$corners")
  --jobs N              sessions run at once, one thread each (default $parallel)
  --timeout SECONDS     limit of each session (default $timeout)
EOF
}

while (($#)); do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --slice-netlist) slice_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --slice-spef) slice_spef=$2; shift ;;
    --slice-views) slice_views=$2; shift ;;
    --dev)
      top_netlist=$dev/wcc_top.v
      slice_netlist=$dev/wcc_slice.v
      top_spef=$dev/wcc_top.spef
      slice_spef=$dev/wcc_slice.spef
      slice_views=$dev
      ;;
    --max-insertion) max_insertion=$2; shift ;;
    --max-skew) max_skew=$2; shift ;;
    --corners) corners=$2; shift ;;
    --jobs) parallel=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "clock_latency: unknown option $1"; usage; exit 2 ;;
  esac
  shift
done

fail() {
  echo "clock_latency: FAIL: $*"
  exit 1
}

for tool in sta make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
PLATFORM_DIR=$root/build/platform/asap7
[[ -d $PLATFORM_DIR/lib/NLDM ]] || fail "no run-time platform in $PLATFORM_DIR (make platform)"
[[ $max_insertion =~ ^[0-9]+(\.[0-9]+)?$ && $max_skew =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "limits must be numbers in ps"
[[ " $corners " == *" SS "* ]] || fail "the limits are judged at SS, which --corners leaves out"

# Find the Liberty files of each corner
# The platform's WC and BC lists with the slice's LVT and RVT setting, and the macros' typical
# views, which serve every corner.
declare -A libraries views
lists=$(make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/wcc_slice/config.mk" \
  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES 2> /dev/null)
libraries[SS]=$(sed -n 's/^WC_NLDM_LIB_FILES: //p' <<< "$lists")
libraries[FF]=$(sed -n 's/^BC_NLDM_LIB_FILES: //p' <<< "$lists")
views[SS]=$slice_views/wcc_slice_slow.lib
views[FF]=$slice_views/wcc_slice_fast.lib
for corner in $corners; do
  [[ -n ${libraries[$corner]:-} ]] || fail "no Liberty list for corner $corner"
  libraries[$corner]+=" $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib"
  for library in ${libraries[$corner]} ${views[$corner]}; do
    [[ -s $library ]] || fail "missing Liberty file $library"
    [[ $library != *SLVT* ]] || fail "SLVT Liberty file $library in the $corner list"
  done
done

# Check every input before measuring
for file in "$top_netlist" "$slice_netlist" constraints/wcc_top.func.sdc constraints/wcc_slice.func.sdc; do
  [[ -s $file ]] || fail "missing file $file"
done
for corner in $corners; do
  for file in "${top_spef//\{corner\}/$corner}" "${slice_spef//\{corner\}/$corner}"; do
    [[ -s $file ]] || fail "missing SPEF $file"
  done
done

# Run one session
# flat times both levels from the top's port, top the top alone with the slice's timing view,
# and slice the slice alone from its own port.
run_session() {
  local scope=$1 corner=$2
  local name=${scope}_$corner
  local sdc=constraints/wcc_top.func.sdc
  [[ $scope == slice ]] && sdc=constraints/wcc_slice.func.sdc
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  echo "clock_latency: $name started $(date +%T)"
  LATENCY_SCOPE=$scope LATENCY_CORNER=$corner LATENCY_REPORTS=$root/$out/$name \
    LATENCY_LIBS="${libraries[$corner]}" LATENCY_SLICE_VIEW=${views[$corner]} LATENCY_SDC=$sdc \
    LATENCY_TOP_NETLIST=$top_netlist LATENCY_SLICE_NETLIST=$slice_netlist \
    LATENCY_TOP_SPEF=${top_spef//\{corner\}/$corner} LATENCY_SLICE_SPEF=${slice_spef//\{corner\}/$corner} \
    timeout "$timeout" sta -no_init -no_splash -threads 1 -exit scripts/clock_latency.tcl > "$out/$name/session.log" 2>&1
  local status=$?
  echo "$status" > "$out/$name/status"
  if [[ $status == 0 ]]; then
    grep "^clock_latency:" "$out/$name/session.log" | tail -n 1
  else
    tail -n 1 "$out/$name/session.log"
  fi
  echo "clock_latency: $name ended with status $status $(date +%T)"
}

sessions=()
for corner in $corners; do
  sessions+=("flat $corner" "top $corner" "slice $corner")
done

# Run the sessions, a few at once
echo "clock_latency: ${#sessions[@]} sessions, $parallel at once"
for session in "${sessions[@]}"; do
  while (($(jobs -rp | wc -l) >= parallel)); do
    wait -n
  done
  run_session $session &
done
wait

# Summarize the sinks of a session by group
# Each line gives the group, its sink count, the largest and smallest late latency, their
# difference, the smallest early latency and the pins of the extremes.
summarize() {
  awk -F '\t' -v by="$2" '
    NR == 1 {
      if ($0 != "group\tplace\tpin\tlate_ps\tearly_ps\tdriver") { print "error unknown header"; exit 1 }
      next
    }
    NF != 6 || $4 !~ /^-?[0-9]+\.[0-9]$/ || $5 !~ /^-?[0-9]+\.[0-9]$/ { print "error line " NR; exit 1 }
    {
      if (by == "all") key = "all"
      else if (by == "group") key = $1
      else key = $2
      if (key == "-") next
      if (!(key in count)) { order[++keys] = key; high[key] = $4; low[key] = $4; early[key] = $5; high_pin[key] = $3; low_pin[key] = $3 }
      count[key]++
      if ($4 > high[key]) { high[key] = $4; high_pin[key] = $3 }
      if ($4 < low[key]) { low[key] = $4; low_pin[key] = $3 }
      if ($5 < early[key]) early[key] = $5
    }
    END {
      for (k = 1; k <= keys; k++) {
        key = order[k]
        printf "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\n", key, count[key], high[key], low[key], high[key] - low[key], early[key], high_pin[key], low_pin[key]
      }
    }' "$out/$1/sinks.tsv"
}

# Collect the figures of every session
# A session that stopped, a sink file that cannot be read, or a clock pin without a clock is
# an error.
declare -A figures counts
errors=()
for session in "${sessions[@]}"; do
  read -r scope corner <<< "$session"
  name=${scope}_$corner
  status=$(cat "$out/$name/status" 2> /dev/null || echo missing)
  if [[ $status != 0 ]]; then
    errors+=("$name: session ended with status $status (124 is the time-out), see $out/$name/session.log")
    continue
  fi
  if [[ $(awk '$1 == "complete" { print $2 }' "$out/$name/results.txt") != 1 ]]; then
    errors+=("$name: the session wrote no complete results")
    continue
  fi
  unclocked=$(awk '$1 == "unclocked" { print $2 }' "$out/$name/results.txt")
  [[ $unclocked == 0 ]] || errors+=("$name: ${unclocked:-an unknown number of} clock pins have no clock")
  for by in all group place; do
    lines=$(summarize "$name" $by) || { errors+=("$name: cannot read $out/$name/sinks.tsv"); continue 2; }
    while IFS=$'\t' read -r key count high low spread early high_pin low_pin; do
      [[ -n $key ]] || continue
      figures[$name,$key]="$count $high $low $spread $early"
      figures[$name,$key,pins]="$high_pin $low_pin"
      counts[$name,$key]=$count
    done <<< "$lines"
  done
  [[ -n ${figures[$name,all]:-} ]] || errors+=("$name: no mclk sink measured")

  # Skew with the late and early derates, less the credit of the common path
  if ! python3 scripts/clock_skew.py "$out/$name/sinks.tsv" "$out/$name/tree.tsv" > "$out/$name/skew.txt"; then
    errors+=("$name: cannot compute the skew from $out/$name/sinks.tsv and tree.tsv")
    continue
  fi
  read -r ocv_skew ocv_late ocv_early ocv_credit < <(awk '
    { value[$1] = $2 }
    END { print value["skew_ps"], value["late_ps"], value["early_ps"], value["credit_ps"] }' "$out/$name/skew.txt")
  [[ $ocv_skew =~ ^-?[0-9]+\.[0-9]$ ]] || { errors+=("$name: unreadable skew in $out/$name/skew.txt"); continue; }
  figures[$name,ocv]="$ocv_skew $ocv_late $ocv_early $ocv_credit"
  figures[$name,ocv,pins]="$(awk '$1 == "late_pin" || $1 == "early_pin" || $1 == "common_node" { printf "%s ", $2 }' "$out/$name/skew.txt")"
done

# Check that the flat sessions reach every sink of the levels alone
for corner in $corners; do
  flat=flat_$corner
  [[ -n ${figures[$flat,all]:-} ]] || continue
  if [[ -n ${figures[top_$corner,all]:-} && ${counts[$flat,top registers]:-0} != ${counts[top_$corner,top registers]:-0} ]]; then
    errors+=("$flat: ${counts[$flat,top registers]:-0} top registers, the top alone has ${counts[top_$corner,top registers]:-0}")
  fi
  if [[ -n ${figures[slice_$corner,all]:-} ]]; then
    expected=$((${counts[slice_$corner,slice registers]:-0} + ${counts[slice_$corner,macros]:-0}))
    for index in 0 1 2 3 4 5 6 7; do
      found=${counts[$flat,u_slice$index]:-0}
      [[ $found == "$expected" ]] || errors+=("$flat: u_slice$index has $found sinks, the slice alone has $expected")
    done
  fi
done

# Judge the limits at SS
limits=()
if [[ -n ${figures[flat_SS,all]:-} ]]; then
  read -r count high low spread early <<< "${figures[flat_SS,all]}"
  if awk -v value="$high" -v limit="$max_insertion" 'BEGIN { exit !(value > limit) }'; then
    limits+=("SS insertion delay $high ps is over the limit of $max_insertion ps")
  fi
fi
if [[ -n ${figures[flat_SS,ocv]:-} ]]; then
  read -r ocv_skew ocv_late ocv_early ocv_credit <<< "${figures[flat_SS,ocv]}"
  if awk -v value="$ocv_skew" -v limit="$max_skew" 'BEGIN { exit !(value > limit) }'; then
    limits+=("SS skew $ocv_skew ps is over the limit of $max_skew ps")
  fi
else
  errors+=("flat_SS: no skew figure")
fi

# Write one table row
row() {
  printf '%-8s %-6s %-20s %7s %9s %9s %8s %9s\n' "$@"
}

# Write the summary
summary=$out/summary.txt
{
  echo "mclk insertion delay and skew, functional mode, propagated clocks"
  echo
  echo "top netlist    $top_netlist"
  echo "slice netlist  $slice_netlist"
  echo "top SPEF       $top_spef"
  echo "slice SPEF     $slice_spef"
  echo "slice views    $slice_views"
  echo
  echo "Latencies in ps count from the mclk port to each register and macro clock pin, with the"
  echo "constraints' driving cell, derates and no source latency. Max and min are late latencies,"
  echo "spread is their difference, and early min is the smallest early latency. flat times both"
  echo "levels from the top's port, top the top alone to the slices' clock pins, and slice the"
  echo "slice alone from its own port."
  echo
  row session corner group sinks max min spread "early min"
  for scope in flat top slice; do
    for corner in $corners; do
      name=${scope}_$corner
      for key in all "top registers" "slice clock pins" "slice registers" macros \
        u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7; do
        [[ -n ${figures[$name,$key]:-} ]] || continue
        read -r count high low spread early <<< "${figures[$name,$key]}"
        row "$scope" "$corner" "$key" "$count" "$high" "$low" "$spread" "$early"
      done
    done
  done
  echo
  echo "Extreme sinks"
  for scope in flat top slice; do
    for corner in $corners; do
      [[ -n ${figures[${scope}_$corner,all,pins]:-} ]] || continue
      read -r high_pin low_pin <<< "${figures[${scope}_$corner,all,pins]}"
      echo "$scope $corner latest $high_pin, earliest $low_pin"
    done
  done
  echo
  echo "Skew is the largest late latency of one sink less the early latency of another, less the"
  echo "credit for their common clock path (late less early arrival at their nearest shared driver)."
  echo
  printf '%-8s %-6s %7s %9s %9s %8s  %s\n' session corner skew late early credit "late sink, early sink, common driver"
  for scope in flat top slice; do
    for corner in $corners; do
      [[ -n ${figures[${scope}_$corner,ocv]:-} ]] || continue
      read -r ocv_skew ocv_late ocv_early ocv_credit <<< "${figures[${scope}_$corner,ocv]}"
      read -r late_pin early_pin common_node <<< "${figures[${scope}_$corner,ocv,pins]}"
      printf '%-8s %-6s %7s %9s %9s %8s  %s, %s, %s\n' "$scope" "$corner" "$ocv_skew" "$ocv_late" "$ocv_early" \
        "$ocv_credit" "$late_pin" "$early_pin" "$common_node"
    done
  done
  echo
  echo "Limits at SS across both levels: insertion delay $max_insertion ps, skew $max_skew ps"
  if ((${#errors[@]})); then
    echo "Errors"
    printf '  %s\n' "${errors[@]}"
  fi
  if ((${#limits[@]})); then
    echo "Over the limits"
    printf '  %s\n' "${limits[@]}"
  fi
  if ((${#errors[@]} + ${#limits[@]})); then
    echo "CLOCK LATENCY FAIL"
  else
    echo "CLOCK LATENCY PASS"
  fi
} > "$summary"
cat "$summary"
((${#errors[@]} + ${#limits[@]} == 0))
