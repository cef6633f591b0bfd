#!/bin/sh
# Self-test start against a batch's offer: the bench must pass on the RTL and fail on the mutant here
# Usage, from the project root: tests/cases/self_test_race/run.sh [FOLDER]
set -u

folder=${1:-build/units/self_test_race/mutants}
cases=tests/cases/self_test_race
name=traffic_idle_ignores_reader
bench=self_test_race_tb

# Compile command and seeds, as the unit makefile has them
units_value() {
  make -s -f tests/units/units.mk --eval='units-print-%: ; @echo $($*)' "units-print-$1"
}
verilator_command=$(units_value SELF_TEST_RACE_VERILATOR)
seeds=$(units_value SELF_TEST_RACE_SEEDS)
rtl_files=$(units_value SELF_TEST_RACE_RTL)
if [ -z "$verilator_command" ] || [ -z "$seeds" ] || [ -z "$rtl_files" ]; then
  echo "self_test_race: could not read tests/units/units.mk" >&2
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
  for file in $rtl_files; do
    sources="$sources $rtl/${file#rtl/}"
  done
  # shellcheck disable=SC2086
  if ! $verilator_command --Mdir "$build/obj" --top-module "$bench" -o "../$bench" \
      tb/cells/icg.sv $sources tb/fakeram7_256x256.sv "tests/units/$bench.sv" > "$build/build.log" 2>&1; then
    return 2
  fi
  result=0
  for seed in $seeds; do
    "$build/$bench" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
      > "$build/seed_$seed.log" 2>&1
    if ! tests/units/passed.sh "$bench" "$build/seed_$seed.log" 2> /dev/null; then
      result=1
    fi
  done
  return $result
}

# First error of a failed run
first_error() {
  grep -h -m 1 -e '%Error' -e '^FAIL' "$1"/seed_*.log 2> /dev/null | head -n 1
}

status=0

# The RTL as it is
run_bench rtl "$folder/rtl"
case $? in
  0) echo "rtl: passes" ;;
  *)
    echo "rtl: fails, see $folder/rtl: $(first_error "$folder/rtl")"
    status=1
    ;;
esac

# The mutant on a copy of rtl/
rm -rf "${folder:?}/$name"
mkdir -p "$folder/$name"
cp -r rtl "$folder/$name/"
if ! patch -s -d "$folder/$name" -p1 < "$cases/$name.patch"; then
  echo "$name: patch does not apply"
  exit 1
fi
run_bench "$folder/$name/rtl" "$folder/$name/bench"
case $? in
  0)
    echo "$name: survived, every run of $bench passed"
    status=1
    ;;
  1)
    echo "$name: caught by $bench: $(first_error "$folder/$name/bench")"
    ;;
  *)
    echo "$name: does not build, see $folder/$name/bench/build.log"
    status=1
    ;;
esac

exit $status
