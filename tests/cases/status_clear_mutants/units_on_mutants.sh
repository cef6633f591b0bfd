#!/bin/sh
# Unit benches of jtag_tap and status_counters: they must pass on the RTL and fail on each mutant here
# Usage, from the project root: tests/cases/status_clear_mutants/units_on_mutants.sh [FOLDER [MUTANT...]]
set -u

folder=${1:-build/units_status/mutants}
mutants=tests/cases/status_clear_mutants
if [ $# -gt 1 ]; then
  shift
  names="$*"
else
  names=
  for patch_file in "$mutants"/*.patch; do
    names="$names $(basename "$patch_file" .patch)"
  done
fi

# Compile command, common files and seeds, as the unit makefile has them
units_value() {
  make -s -f tests/units/units.mk --eval='units-print-%: ; @echo $($*)' "units-print-$1"
}
verilator_command=$(units_value UNITS_VERILATOR)
common=$(units_value UNITS_COMMON)
seeds=$(units_value UNITS_SEEDS)
if [ -z "$verilator_command" ] || [ -z "$common" ] || [ -z "$seeds" ]; then
  echo "units_on_mutants: could not read tests/units/units.mk" >&2
  exit 2
fi

# Build and run one bench against the RTL in a folder: 0 when every seed passes, 1 when a seed
# fails, 2 when the bench does not build
run_bench() {
  module=$1
  rtl=$2
  build=$3
  rm -rf "$build"
  mkdir -p "$build"
  sources=
  for file in $common; do
    case $file in
      rtl/*) sources="$sources $rtl/${file#rtl/}" ;;
      *) sources="$sources $file" ;;
    esac
  done
  # shellcheck disable=SC2086
  if ! $verilator_command --Mdir "$build/obj" --top-module "${module}_tb" -o "../${module}_tb" \
      $sources "$rtl/$module.sv" "tests/units/${module}_tb.sv" > "$build/build.log" 2>&1; then
    return 2
  fi
  for seed in $seeds; do
    "$build/${module}_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
      > "$build/seed_$seed.log" 2>&1
    if ! tests/units/passed.sh "${module}_tb" "$build/seed_$seed.log" 2> /dev/null; then
      return 1
    fi
  done
  return 0
}

# First error of a failed run
first_error() {
  grep -h -m 1 -e '%Error' -e '^FAIL' "$1"/seed_*.log 2> /dev/null | head -n 1
}

status=0

# The RTL as it is
for module in jtag_tap status_counters; do
  run_bench "$module" rtl "$folder/rtl/$module"
  result=$?
  if [ $result -eq 0 ]; then
    echo "rtl $module: passes"
  else
    echo "rtl $module: fails ($result), see $folder/rtl/$module"
    status=1
  fi
done

# Each mutant on a copy of rtl/, against the bench of the module it changes
for name in $names; do
  patch_file=$mutants/$name.patch
  module=$(sed -n 's#^+++ b/rtl/\([a-z_]*\)\.sv.*#\1#p' "$patch_file" | head -n 1)
  rm -rf "${folder:?}/$name"
  mkdir -p "$folder/$name"
  cp -r rtl "$folder/$name/"
  if [ -z "$module" ] || ! patch -s -d "$folder/$name" -p1 < "$patch_file"; then
    echo "$name: patch does not apply"
    status=1
    continue
  fi
  run_bench "$module" "$folder/$name/rtl" "$folder/$name/bench"
  case $? in
    0)
      echo "$name: survived, every run of ${module}_tb passed"
      status=1
      ;;
    1)
      echo "$name: caught by ${module}_tb: $(first_error "$folder/$name/bench")"
      ;;
    *)
      echo "$name: does not build, see $folder/$name/bench/build.log"
      status=1
      ;;
  esac
done

exit $status
