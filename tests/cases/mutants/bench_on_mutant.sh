#!/bin/sh
# Runs the top's bench on a mutated copy of the RTL and passes when some run fails on it
# Usage, from the project root: tests/cases/mutants/bench_on_mutant.sh PATCH FOLDER [DESIGN]
set -eu

patch_file=$1
folder=$2
design=${3:-designs/rasterizer.json}

# Mutated copy of rtl/ and a design description that points at it
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/"
patch -s -d "$folder" -p1 < "$patch_file"
python3 - "$design" "$folder" > "$folder/design.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
json.dump(design, sys.stdout, indent=2)
PYTHON

# A bench that does not build on the copy proves nothing
make --no-print-directory bench-build BENCH_BUILD="$folder/bench" BENCH_DESIGN="$folder/design.json" || exit 2

# A mutant that passes every run survives
if make --no-print-directory bench BENCH_BUILD="$folder/bench" BENCH_DESIGN="$folder/design.json"; then
  echo "$(basename "$patch_file"): survived, every run passed"
  exit 1
fi
echo "$(basename "$patch_file"): caught"
