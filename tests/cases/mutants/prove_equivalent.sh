#!/bin/sh
# Proves a mutated corner_buffer equal to the RTL at its ports and SRAM pins, by induction
# Usage, from the project root: tests/cases/mutants/prove_equivalent.sh PATCH ALLOWED FOLDER
#
# ALLOWED lists the internal signals that the mutation may change. Every other pair of equally named
# signals, the ports and SRAM pins among them, is proved equal in each step once the two designs
# have agreed on all of them for eight steps of the global clock (four clock periods). How the two
# come to agree first is for the mutant's own case to show.
set -eu

patch_file=$1
allowed=$2
folder=$3
cases=$(dirname "$0")

rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/mutant"
cp -r rtl "$folder/gold/"
cp -r rtl "$folder/mutant/"
patch -s -d "$folder/mutant" -p1 < "$patch_file"
cp tb/cells/icg.sv "$cases/fakeram_box.v" "$cases/corner_buffer_formal.v" "$cases/corner_buffer_equivalence.ys" "$folder/"
cp "$allowed" "$folder/allowed.txt"

if (cd "$folder" && yosys -q -l proof.log corner_buffer_equivalence.ys > /dev/null 2>&1); then
  grep 'Of those cells' "$folder/proof.log" | tail -n 1
  echo "$(basename "$patch_file"): equivalent"
else
  grep -E 'ERROR|Found a total' "$folder/proof.log" | tail -n 2
  echo "$(basename "$patch_file"): not proved, log $folder/proof.log"
  exit 1
fi
