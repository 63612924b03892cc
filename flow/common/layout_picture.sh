#!/usr/bin/env bash
# Layout picture of a database

# Usage: layout_picture.sh DATABASE PNG
# Macros are blue, flops and clock gates red, logic green and buffers yellow.
set -euo pipefail
here=$(dirname "$(readlink -f "${BASH_SOURCE[0]}")")
export PICTURE_DB=$(readlink -f "$1")
picture=$(readlink -m "$2")
export PICTURE_TXT=${picture%.png}.txt
mkdir -p "$(dirname "$picture")"

# Dump the placement, then draw it
echo "layout_picture: reading $PICTURE_DB"
openroad -no_init -exit "$here/layout_picture.tcl" > "${picture%.png}.log" 2>&1
klayout -zz -r "$here/layout_picture.py" -rd shapes="$PICTURE_TXT" -rd png="$picture"
