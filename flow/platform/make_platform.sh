#!/usr/bin/env bash
# ASAP7 platform copy without SLVT

set -euo pipefail

script=$(readlink -f "${BASH_SOURCE[0]}")
root=$(cd "$(dirname "$script")/../.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-$root/build/platform/asap7}
stamp=$target/.source_digest

# Key the copy on the content of the kit and of this script
digest=$( (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum
           sha256sum < "$script") | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "make_platform: $target is up to date"
  exit 0
fi

echo "make_platform: copying $source_dir to $target"
work=$(mktemp -d "$(dirname "$target")/.asap7.XXXXXX" 2>/dev/null || { mkdir -p "$(dirname "$target")"; mktemp -d "$(dirname "$target")/.asap7.XXXXXX"; })
trap 'rm -rf "$work"' EXIT
cp -a "$source_dir/." "$work/"

# Remove the SLVT Liberty, LEF, GDS and Yosys map files
removed=$(cd "$work" && find lib lef gds yoSys -type f \
  \( -name '*_SLVT_*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print | LC_ALL=C sort)
[[ -n $removed ]] || { echo "make_platform: no SLVT view found in $source_dir" >&2; exit 1; }
while read -r file; do
  echo "make_platform: remove $file"
  rm -f "$work/$file"
done <<< "$removed"

# Remove the SLVT macros from the LEFs that hold several flavours
for lef in "$work"/lef/*.lef; do
  grep -q '^MACRO .*_ASAP7_75t_SL$' "$lef" || continue
  echo "make_platform: strip SLVT macros from lef/$(basename "$lef")"
  awk '
    /^MACRO .*_ASAP7_75t_SL$/ { skip = 1; name = $2 }
    !skip { print }
    skip && $1 == "END" && $2 == name { skip = 0 }
  ' "$lef" > "$lef.tmp"
  mv "$lef.tmp" "$lef"
done

# Refuse SLVT in the configuration, since its file templates would name the removed views
config=$work/config.mk
grep -q '^export VT_LIST = ' "$config" || { echo "make_platform: VT_LIST not found in config.mk" >&2; exit 1; }
awk '
  { print }
  /^export VT_LIST = / {
    print "ifneq ($(filter SLVT,$(VT_LIST)),)"
    print "  $(error SLVT is removed from this platform copy: ASAP7_USE_VT may name RVT and LVT only)"
    print "endif"
  }
' "$config" > "$config.tmp"
mv "$config.tmp" "$config"

# Check that no SLVT view is left
left=$(cd "$work" && { find . -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print
                        grep -l '_ASAP7_75t_SL\b' -r lib lef gds yoSys 2>/dev/null || true; })
if [[ -n $left ]]; then
  echo "make_platform: SLVT views left in the copy:" >&2
  echo "$left" >&2
  exit 1
fi

echo "$digest" > "$work/.source_digest"
rm -rf "$target"
mv "$work" "$target"
trap - EXIT
echo "make_platform: wrote $target ($(wc -l <<< "$removed") files removed)"
