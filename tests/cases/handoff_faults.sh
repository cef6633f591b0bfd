#!/bin/bash
# A hand-off folder without the TT parasitics and with an empty SAIF, for the self-test of scripts/check_handoff.py
# Usage: handoff_faults.sh SOURCE DEST
set -euo pipefail

source=$(realpath "$1")
dest=$2

# Links stand in for the large views, so the copy costs no space
rm -rf "$dest"
mkdir -p "$(dirname "$dest")"
cp -rs "$source" "$dest"
rm "$dest/spef/rasterizer_TT.spef"
rm "$dest/activity/rasterizer.saif"
touch "$dest/activity/rasterizer.saif"
