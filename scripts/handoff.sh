#!/usr/bin/env bash
# Hand-off views of both levels
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."
out=build/handoff
rm -rf "$out"

# Collect each level's layout, netlist, parasitics and constraints
for level in wcc_slice wcc_top; do
  results=build/flow/$level/results/asap7/$level/base
  mkdir -p "$out/$level"
  for view in 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do
    [[ -s $results/$view ]] || { echo "handoff: no $results/$view"; exit 1; }
    cp "$results/$view" "$out/$level/$level.${view#6_final.}"
  done
  cp constraints/$level.func.sdc constraints/$level.shift.sdc "$out/$level/"
  echo "handoff: $level from $results"
done

# Add the slice's abstract and timing views
for view in wcc_slice.lef wcc_slice_slow.lib wcc_slice_fast.lib wcc_slice_typical.lib; do
  [[ -s build/views/$view ]] || { echo "handoff: no build/views/$view"; exit 1; }
  cp "build/views/$view" "$out/wcc_slice/"
done
ls -l "$out"/*
