#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

top_results=build/flow/wcc_top/results/asap7/wcc_top/base
slice_results=build/flow/wcc_slice/results/asap7/wcc_slice/base
out=build/flat_timing
dev=$out/dev
top_netlist=$top_results/6_final.v
slice_netlist=$slice_results/6_final.v
top_spef=$top_results/6_final.spef
slice_spef=$slice_results/6_final.spef
modes="func shift"
corners="SS FF"
clocks=propagated
parallel=3
timeout=3600
paths=10
write_dev=0

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options]
  --top-netlist FILE    top netlist (default $top_netlist)
  --slice-netlist FILE  slice netlist (default $slice_netlist)
  --top-spef FILE       top SPEF; {corner} is replaced by SS or FF (default $top_spef)
  --slice-spef FILE     slice SPEF, read for every slice instance; {corner} as above
                        (default $slice_spef)
  --dev                 time the netlists and placement SPEFs in $dev
  --write-dev           copy the placed databases into $dev, write their netlists and
                        placement SPEFs, then stop
  --ideal-clocks        keep the clocks ideal, for databases without a clock tree
  --modes LIST          modes to time (default "$modes")
  --corners LIST        corners to time (default "$corners")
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
    --dev)
      top_netlist=$dev/wcc_top.v
      slice_netlist=$dev/wcc_slice.v
      top_spef=$dev/wcc_top.spef
      slice_spef=$dev/wcc_slice.spef
      ;;
    --write-dev) write_dev=1 ;;
    --ideal-clocks) clocks=ideal ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --jobs) parallel=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat_timing: unknown option $1"; usage; exit 2 ;;
  esac
  shift
done

fail() {
  echo "flat_timing: FAIL: $*"
  exit 1
}

for tool in sta openroad make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
export PLATFORM_DIR=$root/build/platform/asap7
[[ -d $PLATFORM_DIR/lib/NLDM ]] || fail "no run-time platform in $PLATFORM_DIR (make platform)"

# Find the Liberty files of each corner
# The platform's WC and BC lists with the slice's LVT and RVT setting, and the macros' typical
# views, which serve every corner.
declare -A libraries
lists=$(make -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/wcc_slice/config.mk" \
  print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES 2> /dev/null)
libraries[SS]=$(sed -n 's/^WC_NLDM_LIB_FILES: //p' <<< "$lists")
libraries[FF]=$(sed -n 's/^BC_NLDM_LIB_FILES: //p' <<< "$lists")
for corner in SS FF; do
  [[ -n ${libraries[$corner]:-} ]] || fail "no Liberty list for corner $corner"
  libraries[$corner]+=" $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib"
  for library in ${libraries[$corner]}; do
    [[ -s $library ]] || fail "missing Liberty file $library"
    [[ $library != *SLVT* ]] || fail "SLVT Liberty file $library in the $corner list"
  done
done

# Write the development inputs from the placed databases
# Before the final stage there is no routed netlist or extracted SPEF, so each placed database
# is copied, and its netlist and placement-estimate parasitics are written beside it. Each level
# uses the wire parasitics of its own flow.
if ((write_dev)); then
  mkdir -p "$dev"
  for level in wcc_slice wcc_top; do
    database=build/flow/$level/results/asap7/$level/base/3_place.odb
    [[ -s $database ]] || fail "no placed database $database"
    cp "$database" "$dev/${level}_place.odb"
  done
  cp build/views/wcc_slice_slow.lib build/views/wcc_slice_fast.lib "$dev/" || fail "no slice timing views in build/views"
  for level in wcc_slice wcc_top; do
    if [[ $level == wcc_top ]]; then
      layer_rc=$root/flow/wcc_top/layer_rc.tcl
      view=$root/$dev/wcc_slice_slow.lib
    else
      layer_rc=$PLATFORM_DIR/setRC.tcl
      view=
    fi
    echo "flat_timing: writing the $level netlist and placement SPEF into $dev"
    openroad -no_init -no_splash -threads 1 -exit /dev/stdin > "$dev/$level.log" 2>&1 <<EOF || fail "openroad stopped, see $dev/$level.log"
foreach library {${libraries[SS]} $view} {
  read_liberty \$library
}
read_db $root/$dev/${level}_place.odb
source $layer_rc
estimate_parasitics -placement -spef_file $root/$dev/$level.spef
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[\$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $root/$dev/$level.v
EOF
    [[ -s $dev/$level.v && -s $dev/$level.spef ]] || fail "no netlist or SPEF written for $level"
  done
  echo "flat_timing: development inputs written to $dev"
  exit 0
fi

# Check every input before timing
for mode in $modes; do
  for level in wcc_top wcc_slice; do
    [[ -s constraints/$level.$mode.sdc ]] || fail "missing constraints constraints/$level.$mode.sdc"
  done
done
for file in "$top_netlist" "$slice_netlist"; do
  [[ -s $file ]] || fail "missing netlist $file"
done
for corner in $corners; do
  for file in "${top_spef//\{corner\}/$corner}" "${slice_spef//\{corner\}/$corner}"; do
    [[ -s $file ]] || fail "missing SPEF $file"
  done
done

# Run one session
# The flat sessions are the check. The slice alone, with its own constraints, is timed only to
# compare its internal hold with the flat figure.
run_session() {
  local scope=$1 mode=$2 corner=$3
  local name=${scope}_${mode}_$corner
  local sdc=constraints/wcc_top.$mode.sdc
  [[ $scope == slice ]] && sdc=constraints/wcc_slice.$mode.sdc
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  echo "flat_timing: $name started $(date +%T)"
  FLAT_SCOPE=$scope FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$root/$out/$name FLAT_PATHS=$paths \
    FLAT_LIBS="${libraries[$corner]}" FLAT_CLOCKS=$clocks FLAT_SDC=$sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_SLICE_NETLIST=$slice_netlist \
    FLAT_TOP_SPEF=${top_spef//\{corner\}/$corner} FLAT_SLICE_SPEF=${slice_spef//\{corner\}/$corner} \
    timeout "$timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$name/session.log" 2>&1
  local status=$?
  echo "$status" > "$out/$name/status"
  if [[ $status == 0 ]]; then
    grep "^flat_timing:" "$out/$name/session.log" | tail -n 1
  else
    tail -n 1 "$out/$name/session.log"
  fi
  echo "flat_timing: $name ended with status $status $(date +%T)"
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("flat $mode $corner" "slice $mode $corner")
  done
done

# Run the sessions, a few at once
echo "flat_timing: ${#sessions[@]} sessions, $parallel at once, clocks $clocks"
for session in "${sessions[@]}"; do
  while (($(jobs -rp | wc -l) >= parallel)); do
    wait -n
  done
  run_session $session &
done
wait

# Read one figure of a session
read_figure() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ /, ""); print; exit }' "$out/$1/results.txt" 2> /dev/null
}

# Collect the figures of every session
# A session that stopped, or a figure that is missing or not a number, is an error.
declare -A figures
errors=()
for session in "${sessions[@]}"; do
  read -r scope mode corner <<< "$session"
  name=${scope}_${mode}_$corner
  status=$(cat "$out/$name/status" 2> /dev/null || echo missing)
  if [[ $status != 0 ]]; then
    errors+=("$name: session ended with status $status (124 is the time-out), see $out/$name/session.log")
    continue
  fi
  keys="complete unannotated_loaded_drivers setup_wns setup_tns hold_wns hold_tns inside_setup inside_hold"
  [[ $scope == flat ]] && keys+=" slices boundary_setup boundary_hold"
  [[ $scope == flat && $mode == func ]] && keys+=" band_input_min_delay drain_input_min_delay"
  [[ $scope == flat && $mode == shift ]] && keys+=" scan_input_min_delay"
  for key in $keys; do
    value=$(read_figure "$name" "$key")
    if [[ ! $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      errors+=("$name: figure $key is '${value:-missing}'")
      value=-
    fi
    figures[$name,$key]=$value
  done
  reports="setup hold inside_setup inside_hold"
  if [[ $scope == flat ]]; then
    reports="setup hold boundary_setup boundary_hold"
    for index in 0 1 2 3 4 5 6 7; do
      reports+=" inside_setup_u_slice$index inside_hold_u_slice$index"
    done
  fi
  for report in $reports; do
    grep -q -e "slack (" -e "No paths found" "$out/$name/$report.rpt" 2> /dev/null \
      || errors+=("$name: report $out/$name/$report.rpt is missing or shows no slack")
  done
  if [[ ${figures[$name,unannotated_loaded_drivers]} != 0 ]]; then
    errors+=("$name: ${figures[$name,unannotated_loaded_drivers]} loaded nets have no parasitics")
  fi
done

# Judge the flat sessions
negative=()
for session in "${sessions[@]}"; do
  read -r scope mode corner <<< "$session"
  [[ $scope == flat ]] || continue
  name=flat_${mode}_$corner
  for key in setup_wns hold_wns boundary_setup boundary_hold inside_setup inside_hold; do
    value=${figures[$name,$key]:-}
    if [[ $value =~ ^- && $value != - ]]; then
      negative+=("$mode $corner $key $value ps")
    fi
  done
done

# Write the summary
margin=$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/wcc_slice/config.mk)
summary=$out/summary.txt
{
  echo "Flat timing of wcc_top with the slice netlist in every slice instance"
  echo
  echo "top netlist    $top_netlist"
  echo "slice netlist  $slice_netlist"
  echo "top SPEF       $top_spef"
  echo "slice SPEF     $slice_spef"
  echo "clocks         $clocks"
  echo
  echo "Slack in ps. Boundary paths pass a slice pin, inside paths start and end in one slice."
  echo "TNS sums the negative slack of every endpoint. Paths through the SRAM macros rest on their"
  echo "typical-only views with a 10% derate and are estimates. Flat, the port budgets count from"
  echo "the mean clock arrival over the registers of both levels."
  echo
  printf '%-6s %-6s %9s %11s %9s %10s %9s %9s %9s %9s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
    "hold TNS" "boundary" "boundary" inside inside
  printf '%-6s %-6s %9s %11s %9s %10s %9s %9s %9s %9s\n' "" "" "" "" "" "" setup hold setup hold
  for mode in $modes; do
    for corner in $corners; do
      name=flat_${mode}_$corner
      printf '%-6s %-6s %9s %11s %9s %10s %9s %9s %9s %9s\n' "$mode" "$corner" \
        "${figures[$name,setup_wns]:--}" "${figures[$name,setup_tns]:--}" \
        "${figures[$name,hold_wns]:--}" "${figures[$name,hold_tns]:--}" \
        "${figures[$name,boundary_setup]:--}" "${figures[$name,boundary_hold]:--}" \
        "${figures[$name,inside_setup]:--}" "${figures[$name,inside_hold]:--}"
    done
  done
  echo
  echo "Worst paths"
  for mode in $modes; do
    for corner in $corners; do
      name=flat_${mode}_$corner
      for key in setup hold boundary_setup boundary_hold inside_setup inside_hold; do
        slack=$(read_figure "$name" $key)
        [[ -n $slack ]] || continue
        printf '%-6s %-3s %-15s %8s  %s -> %s\n' "$mode" "$corner" "$key" "$slack" \
          "$(read_figure "$name" ${key}_from)" "$(read_figure "$name" ${key}_to)"
      done
    done
  done
  echo
  echo "Hold inside the slice in ps, flat against the slice alone with its own constraints"
  printf '%-6s %-6s %8s %8s %12s\n' mode corner flat alone "flat - alone"
  for mode in $modes; do
    for corner in $corners; do
      flat=${figures[flat_${mode}_$corner,inside_hold]:--}
      alone=${figures[slice_${mode}_$corner,inside_hold]:--}
      difference=-
      if [[ $flat != - && $alone != - ]]; then
        difference=$(awk -v flat="$flat" -v alone="$alone" 'BEGIN { printf "%.1f", flat - alone }')
      fi
      printf '%-6s %-6s %8s %8s %12s\n' "$mode" "$corner" "$flat" "$alone" "$difference"
      if [[ -n $margin && $difference != - ]] && awk -v d="$difference" -v m="$margin" 'BEGIN { exit !(-d > m) }'; then
        echo "  flat hold inside the slice is more than the slice flow's HOLD_SLACK_MARGIN of $margin ps worse"
      fi
    done
  done
  echo
  echo "Slice inputs' earliest arrival at a slice's port buffers after that slice's mean register"
  echo "arrival, in ps, the least over the slices: band and drain inputs in func, scan inputs in shift."
  echo "The slice's constraints must give each group a minimum input delay no greater than this."
  printf '%-6s %8s %8s %8s\n' corner band drain scan
  for corner in $corners; do
    printf '%-6s %8s %8s %8s\n' "$corner" "${figures[flat_func_$corner,band_input_min_delay]:--}" \
      "${figures[flat_func_$corner,drain_input_min_delay]:--}" "${figures[flat_shift_$corner,scan_input_min_delay]:--}"
  done
  echo
  if ((${#errors[@]})); then
    echo "Errors"
    printf '  %s\n' "${errors[@]}"
  fi
  if ((${#negative[@]})); then
    echo "Negative slack"
    printf '  %s\n' "${negative[@]}"
  fi
  if ((${#errors[@]} + ${#negative[@]})); then
    echo "FLAT TIMING FAIL"
  else
    echo "FLAT TIMING PASS"
  fi
} > "$summary"
cat "$summary"
((${#errors[@]} + ${#negative[@]} == 0))
