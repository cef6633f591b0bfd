#!/bin/sh
# Crossing bench of the test access port: it must pass on the RTL and fail on each mutant here
# Usage, from the project root: tests/cases/crossing_mutants/run.sh [FOLDER [MUTANT...]]
set -u

folder=${1:-build/units/crossing_mutants}
mutants=tests/cases/crossing_mutants
bench=tap_crossing_tb
if [ $# -gt 1 ]; then
  shift
  names="$*"
else
  names=
  for patch_file in "$mutants"/*.patch; do
    names="$names $(basename "$patch_file" .patch)"
  done
fi

# Compile command, sources and seeds, as the unit makefile has them
units_value() {
  make -s -f tests/units/units.mk --eval='units-print-%: ; @echo $($*)' "units-print-$1"
}
verilator_command=$(units_value UNITS_VERILATOR)
bench_sources=$(units_value TAP_CROSSING_SOURCES)
seeds=$(units_value UNITS_SEEDS)
if [ -z "$verilator_command" ] || [ -z "$bench_sources" ] || [ -z "$seeds" ]; then
  echo "crossing_mutants: could not read tests/units/units.mk" >&2
  exit 2
fi

# Build and run the bench against the RTL in a folder: 0 when every seed passes, 1 when a seed
# fails, 2 when the bench does not build
run_bench() {
  rtl=$1
  build=$2
  rm -rf "$build"
  mkdir -p "$build"
  sources=
  for file in $bench_sources; do
    case $file in
      rtl/*) sources="$sources $rtl/${file#rtl/}" ;;
      *) sources="$sources $file" ;;
    esac
  done
  # shellcheck disable=SC2086
  if ! $verilator_command --Mdir "$build/obj" --top-module "$bench" -o "../$bench" $sources \
      > "$build/build.log" 2>&1; then
    return 2
  fi
  for seed in $seeds; do
    "$build/$bench" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
      > "$build/seed_$seed.log" 2>&1
    if ! tests/units/passed.sh "$bench" "$build/seed_$seed.log" 2> /dev/null; then
      failed_log=$build/seed_$seed.log
      return 1
    fi
  done
  return 0
}

# Seed, error counts and first error of a failed run
failed_log=
first_error() {
  echo "$failed_log: $(grep -m 1 'reading errors' "$failed_log" | sed 's/^tap_crossing_tb: //')"
  grep -m 1 -e '^ERROR' -e '%Error' -e '^FAIL' "$failed_log"
}

status=0
caught=0
total=0

# The RTL as it is
run_bench rtl "$folder/rtl"
result=$?
if [ $result -eq 0 ]; then
  echo "rtl: passes"
else
  echo "rtl: fails ($result), see $folder/rtl"
  status=1
fi

# Each mutant on a copy of rtl/
for name in $names; do
  patch_file=$mutants/$name.patch
  total=$((total + 1))
  rm -rf "${folder:?}/$name"
  mkdir -p "$folder/$name"
  cp -r rtl "$folder/$name/"
  if ! patch -s -d "$folder/$name" -p1 < "$patch_file"; then
    echo "$name: patch does not apply"
    status=1
    continue
  fi
  run_bench "$folder/$name/rtl" "$folder/$name/bench"
  case $? in
    0)
      echo "$name: survived, every run of $bench passed"
      status=1
      ;;
    1)
      echo "$name: caught"
      caught=$((caught + 1))
      first_error | sed 's/^/  /'
      ;;
    *)
      echo "$name: does not build, see $folder/$name/bench/build.log"
      status=1
      ;;
  esac
done

echo "crossing_mutants: $caught of $total mutants caught"
exit $status
