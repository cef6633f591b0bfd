#!/bin/sh
# Runs the top's bench on a mutated copy of the RTL and passes when some run fails on it
# Usage, from the project root: tests/cases/mutants/bench_on_mutant.sh PATCH FOLDER [DESIGN]
set -eu

patch_file=$1
folder=$2
design=${3:-designs/rasterizer.json}

# Mutated copy of rtl/ and a design description that points at it. The RTL's own assertions are
# taken out, as in the sign-off's mutant runs, so that only the bench can catch the mutant.
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/"
patch -s -d "$folder" -p1 < "$patch_file"
python3 - "$design" "$folder" > "$folder/design.json" <<'PYTHON'
import glob
import json
import re
import sys

for name in glob.glob(sys.argv[2] + "/rtl/*.sv"):
    text = open(name).read()
    text = re.sub(r"^[ \t]*\w+[ \t]*:[ \t]*assert property\b.*?\);[ \t]*$", "", text, flags=re.M | re.S)
    open(name, "w").write(text)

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
