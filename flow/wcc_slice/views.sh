#!/usr/bin/env bash
# Slice views for the top

# Usage: views.sh DATABASE SDC pre-tree, views.sh DATABASE SDC estimate once the tree is built, or
# views.sh DATABASE SDC SPEF GDS for a routed slice
# Writes build/views/wcc_slice.lef, one Liberty view for each corner and, when given, the GDS.
set -euo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
export VIEW_DB=$(readlink -f "$1")

# Leave the boundary drivers out, since write_timing_model would count them into every arc
mkdir -p "$root/build/views"
export VIEW_SDC=$root/build/views/wcc_slice_views.sdc
grep -v '^set_driving_cell' "$2" > "$VIEW_SDC"
if grep -q driving_cell "$VIEW_SDC"; then
  echo "views: a set_driving_cell is left in $VIEW_SDC"
  exit 1
fi
export VIEW_DIR=$root/build/views
export VIEW_MODE=${3:-}
export VIEW_SPEF=
case $VIEW_MODE in
  pre-tree|estimate) ;;
  *)
    [[ -s $VIEW_MODE && -s ${4:-} ]] || { echo "views: give pre-tree, estimate, or a SPEF and a GDS"; exit 1; }
    VIEW_SPEF=$(readlink -f "$3")
    VIEW_MODE=routed
    ;;
esac
export PLATFORM_DIR=$root/build/platform/asap7

# Hold the top's nets into the slice pins to 150 ps. Every slice input meets a BUFx2 at
# the pin, and the slow view is written at this transition, so the top's timing sees the
# slower first stage. At 80 ps (top-route-4) the top's repair, which keeps 20% of a slew limit
# in hand, gave most nets into the slice pins a buffer of their own, since the tap registers'
# x1 outputs do not reach 64 ps over the band's 20 to 40 um: about 3,600 buffers more in the
# band, 40% more global-route tracks and 142 ps of setup lost on the reset paths through it.
export VIEW_PIN_SLEW=150
mkdir -p "$VIEW_DIR"
rm -f "$VIEW_DIR/wcc_slice_latency.txt"

# Write each corner in its own session
for corner in slow fast typical; do
  echo "views: wcc_slice $corner from $VIEW_DB"
  VIEW_CORNER=$corner openroad -no_init -exit "$root/flow/wcc_slice/views.tcl" > "$VIEW_DIR/views_$corner.log" 2>&1 \
    || { tail -n 20 "$VIEW_DIR/views_$corner.log"; exit 1; }
  grep -q "cell (\"wcc_slice\")" "$VIEW_DIR/wcc_slice_$corner.lib" || { echo "views: no wcc_slice cell in the $corner view"; exit 1; }
done
[[ -s $VIEW_DIR/wcc_slice.lef ]] || { echo "views: no abstract written"; exit 1; }
python3 "$root/flow/wcc_slice/views_pin_slew.py" "$VIEW_PIN_SLEW" "$VIEW_DIR"/wcc_slice_{slow,fast,typical}.lib

# Hand the routed layout to the top
rm -f "$VIEW_DIR/wcc_slice.gds"
if [[ -n ${4:-} ]]; then
  cp "$4" "$VIEW_DIR/wcc_slice.gds"
fi

# Take out the unbuffered clock net of a database without a tree
if [[ ${3:-} == pre-tree ]]; then
  python3 "$root/flow/wcc_slice/views_pre_tree.py" "$VIEW_DIR"/wcc_slice_{slow,fast,typical}.lib
fi

echo "views: wrote $VIEW_DIR"
