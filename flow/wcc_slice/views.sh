#!/usr/bin/env bash
# Slice views for the top

# Usage: views.sh DATABASE SDC [pre-tree]
# Writes build/views/wcc_slice.lef and one Liberty view for each corner.
set -euo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
export VIEW_DB=$(readlink -f "$1")
export VIEW_SDC=$(readlink -f "$2")
export VIEW_DIR=$root/build/views
export PLATFORM_DIR=$root/build/platform/asap7
mkdir -p "$VIEW_DIR"

# Write each corner in its own session
for corner in slow fast typical; do
  echo "views: wcc_slice $corner from $VIEW_DB"
  VIEW_CORNER=$corner openroad -no_init -exit "$root/flow/wcc_slice/views.tcl" > "$VIEW_DIR/views_$corner.log" 2>&1 \
    || { tail -n 20 "$VIEW_DIR/views_$corner.log"; exit 1; }
  grep -q "cell (\"wcc_slice\")" "$VIEW_DIR/wcc_slice_$corner.lib" || { echo "views: no wcc_slice cell in the $corner view"; exit 1; }
done
[[ -s $VIEW_DIR/wcc_slice.lef ]] || { echo "views: no abstract written"; exit 1; }

# Take out the unbuffered clock net of a database without a tree
if [[ ${3:-} == pre-tree ]]; then
  python3 "$root/flow/wcc_slice/views_pre_tree.py" "$VIEW_DIR"/wcc_slice_{slow,fast,typical}.lib
fi

echo "views: wrote $VIEW_DIR"
