#!/bin/bash
# Tile sign-off folders with bad parasitics, for the self-test of scripts/flat_timing.tcl
# Usage: flat_faults.sh FAULT SOURCE DEST, FAULT one of spef_missing, spef_cut
set -euo pipefail

fault=$1
source=$2
dest=$3

rm -rf "$dest"
mkdir -p "$dest/layout" "$dest/parasitics"
cp "$source/layout/final.v" "$dest/layout/"
cp "$source/parasitics/FF.spef" "$dest/parasitics/"

case $fault in
  spef_missing)
    ;;
  spef_cut)
    # Cut after half of its nets, at the end of one, so the file still reads cleanly
    nets=$(grep -c '^\*D_NET' "$source/parasitics/SS.spef")
    awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' "$source/parasitics/SS.spef" > "$dest/parasitics/SS.spef"
    ;;
  *)
    echo "unknown fault $fault"
    exit 1
    ;;
esac
