#!/usr/bin/env bash
# Scan shift simulation

# Usage: scripts/scan_shift.sh LEVEL NETLIST [SLICE_NETLIST]
# LEVEL is wcc_slice or wcc_top. The top's netlist needs the slice's netlist beside it, so
# that chains 0 to 31 shift through the slice's own gates. A netlist may also be given as an
# OpenROAD database, from which a netlist is written first.
set -euo pipefail

fail() {
  echo "scan: FAIL $*"
  exit 1
}

[[ $# == 2 || $# == 3 ]] || { echo "usage: scripts/scan_shift.sh LEVEL NETLIST [SLICE_NETLIST]"; exit 2; }
level=$1
netlist=$(readlink -f "$2") || fail "cannot resolve $2"
slice_netlist=
if [[ $# == 3 ]]; then
  slice_netlist=$(readlink -f "$3") || fail "cannot resolve $3"
fi
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
out=$root/build/scan/$level-$(basename "${netlist%.*}")
mkdir -p "$out"
echo "scan: $level from $netlist${slice_netlist:+ and $slice_netlist}, output in ${out#"$root"/}"

# Check the inputs and tools
for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -s $netlist ]] || fail "no netlist $netlist"
# Expect each chain on its clock and in its place
# The slice's chains are those of its flow settings, and top chain 4k+j is chain j of slice k.
# The top's own chains 32 to 35 are stitched by flow/wcc_top/scan_chains.tcl.
read -ra slice_chains <<< "$(sed -n 's/^export WCC_SCAN_CHAINS = //p' flow/wcc_slice/config.mk)"
[[ ${#slice_chains[@]} -gt 0 ]] || fail "flow/wcc_slice/config.mk gives no WCC_SCAN_CHAINS"
expect=()
case $level in
  wcc_slice)
    [[ -z $slice_netlist ]] || fail "the slice takes one netlist"
    for entry in "${slice_chains[@]}"; do
      expect+=(--expect "$entry:top")
    done
    holds=(--hold scan_en=1 --hold rst_n=1)
    ;;
  wcc_top)
    [[ -s $slice_netlist ]] || fail "the top needs the slice netlist as well"
    for slice in 0 1 2 3 4 5 6 7; do
      for entry in "${slice_chains[@]}"; do
        expect+=(--expect "$((${#slice_chains[@]} * slice + ${entry%%:*})):${entry#*:}:u_slice$slice")
      done
    done
    expect+=(--expect 32-34:mclk:top --expect 35:hclk:top)
    holds=(--hold scan_en=1 --hold test_mode=1 --hold mrst_n=1 --hold hrst_n=1)
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# Write netlists from databases
write_netlist() {
  local database=$1
  local written=$2
  command -v openroad > /dev/null || fail "openroad is not installed"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$written" > "$written.tcl"
  openroad -no_init -exit -threads 1 "$written.tcl" > "$written.log" 2>&1 \
    || fail "openroad could not write a netlist from $database (see $written.log)"
  echo "scan: netlist written from $database"
}
if [[ $netlist == *.odb ]]; then
  write_netlist "$netlist" "$out/netlist.v"
  netlist=$out/netlist.v
fi
if [[ $slice_netlist == *.odb ]]; then
  write_netlist "$slice_netlist" "$out/slice_netlist.v"
  slice_netlist=$out/slice_netlist.v
fi
netlists=(--netlist "$netlist")
[[ -z $slice_netlist ]] || netlists+=(--netlist "$slice_netlist")

# Find the Liberty files of the cells and macros
library=$root/build/platform/asap7/lib/NLDM
[[ -d $library ]] || library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
liberty=()
for file in "$library"/asap7sc7p5t_*_{LVT,RVT,SRAM}_SS_*.lib* "$library"/fakeregfile_*.lib; do
  [[ -e $file ]] && liberty+=("$file")
done
[[ ${#liberty[@]} -gt 0 ]] || fail "no Liberty files in $library"

# Write cell models from Liberty
# Yosys leaves out the clock gates, whose function is a state table, so
# scan_clock_gate.sv models them.
commands=""
for file in "${liberty[@]}"; do
  [[ $file == */fakeregfile_* ]] || commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/models.log" -p "${commands}write_verilog -noattr $out/liberty_models.v" > /dev/null \
  || fail "yosys could not turn the Liberty files into models (see $out/models.log)"

# Trace the chains and write the testbench settings
# A flop that the flow keeps off the chains, such as a reset synchronizer, is named in its
# level's settings.
options=()
for module in wcc_slice wcc_top; do
  read -ra patterns <<< "$(sed -n 's/^export WCC_SCAN_EXCLUDE = //p' "flow/$module/config.mk")"
  for pattern in ${patterns[@]+"${patterns[@]}"}; do
    options+=(--keep "$module:$pattern")
  done
done
for file in "${liberty[@]}"; do
  options+=(--liberty "$file")
done
python3 tb/scan/scan_chains.py --top "$level" "${netlists[@]}" "${options[@]}" \
  --models "$out/liberty_models.v" --gate-model scan_clock_gate \
  --macro-model rtl/models/fakeregfile_128x64.sv --macro-model rtl/models/fakeregfile_64x64.sv \
  "${expect[@]}" "${holds[@]}" --out "$out" || fail "the chains of $level could not be traced"

# Build the simulation
# Verilator takes over ten minutes to flatten eight slices, so the top builds the slice once
# as a hierarchical block.
sources=("$netlist")
if [[ -n $slice_netlist ]]; then
  sources=(--hierarchical tb/scan/wcc_top.vlt "$netlist" "$slice_netlist")
fi
# Build in an empty folder, and stop a build that runs away
# Verilator 5.046 with --hierarchical, run again in a folder that holds a former build, made
# each of its two hierarchical makefiles call the other without end: about 4,500 processes
# within 20 minutes, until the machine ran out of memory. The time-out ends such a build with
# its whole process group.
echo "scan: building the simulation with Verilator (log ${out#"$root"/}/build.log)"
rm -rf "$out/obj"
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 2 --threads 1 --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
  -I"$out" tb/scan/scan_shift_tb.sv tb/scan/scan_clock_gate.sv rtl/models/fakeregfile_128x64.sv \
  rtl/models/fakeregfile_64x64.sv "$out/cells.v" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "Verilator could not build the simulation"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
set +e
"$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$out/shift.log"
status=${PIPESTATUS[0]}
set -e
echo "scan: simulated in $(( $(date +%s) - start )) s"
last=$(grep -E '^SCAN (PASS|FAIL)' "$out/shift.log" | tail -n 1 || true)
[[ $status == 0 && $last == "SCAN PASS"* ]] || fail "scan shift of $level (${last:-no verdict}, exit $status)"
echo "scan: $level passed"
