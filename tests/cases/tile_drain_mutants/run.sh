#!/bin/sh
# Runs the tile's unit bench on the real tile and on each mutant copy of it, and a bench stripped of
# its cases on the real tile; passes when the tile passes, every mutant fails a run and every case
# check of the stripped bench fires
# Usage, from the project root: tests/cases/tile_drain_mutants/run.sh [MUTANT.sv ...]
set -eu

cases=tests/cases/tile_drain_mutants
build=${UNITS_BUILD:-build/units_bench}/tile_drain_mutants
mutants=${*:-$(ls $cases/*.sv)}

# Simulator options, seeds and BINS values of the unit runs
setting() {
  make --no-print-directory -s -f tests/units/units.mk --eval "print-setting: ; @echo \$($1)" print-setting
}
simulator=$(setting UNITS_VERILATOR)
seeds=$(setting UNITS_SEEDS)
bins_values=$(setting UNITS_TILE_BINS)

# Builds BENCH on TILE at BINS in FOLDER
# The shell has no local variables, so these names stay clear of the callers' own.
build_bench() {
  build_tile=$1
  build_source=$2
  build_bins=$3
  build_folder=$4
  mkdir -p "$build_folder"
  sed "s/localparam int BINS = [0-9]*;/localparam int BINS = $build_bins;/" rtl/rasterizer_pkg.sv \
    > "$build_folder/rasterizer_pkg.sv"
  grep -q "localparam int BINS = $build_bins;" "$build_folder/rasterizer_pkg.sv"

  # A bench that does not build proves nothing
  if ! $simulator --Mdir "$build_folder/obj" --top-module histogram_tile_tb -o ../histogram_tile_tb \
      "$build_folder/rasterizer_pkg.sv" tests/units/icg_model.sv rtl/clock_gate.sv "$build_tile" "$build_source" \
      > "$build_folder/build.log" 2>&1; then
    echo "$build_tile: bench did not build at BINS $build_bins, see $build_folder/build.log" >&2
    exit 2
  fi
}

# Unit runs of TILE at every BINS value; sets failures to the runs that failed
bench_on() {
  tile=$1
  folder=$2
  failures=
  for bins in $bins_values; do
    work=$folder/bins_$bins
    build_bench "$tile" tests/units/histogram_tile_tb.sv "$bins" "$work"
    for seed in $seeds; do
      log=$work/seed_$seed.log
      "$work/histogram_tile_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
        > "$log" 2>&1 || true
      if ! tests/units/passed.sh histogram_tile_tb "$log" 2> /dev/null; then
        failures="$failures $bins/$seed"
        echo "$(basename "$tile"): BINS $bins seed $seed: $(grep -m 1 -e '%Error' -e '^FAIL' "$log" || echo 'no PASS line')"
      fi
    done
  done
}

# Real tile
bench_on rtl/histogram_tile.sv "$build/histogram_tile"
if [ -n "$failures" ]; then
  echo "histogram_tile: failed on the real tile, BINS/seed:$failures"
  exit 1
fi
echo "histogram_tile: passed"

# Bench without its cases on the real tile
# The error limit is lifted so that every case check prints, not only the first.
work=$build/bench_without_cases
mkdir -p "$work"
sed -f $cases/bench_without_cases.sed tests/units/histogram_tile_tb.sv > "$work/histogram_tile_tb.sv"
bins=${bins_values%% *}
build_bench rtl/histogram_tile.sv "$work/histogram_tile_tb.sv" "$bins" "$work/bins_$bins"
log=$work/bins_$bins/seed_1.log
"$work/bins_$bins/histogram_tile_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 +seed=1 \
  +verilator+error+limit+100000 > "$log" 2>&1 || true
silent=
for message in "loads met the last advance" "no group of length 1 " "no group of length 200 " \
    "no group of length 256 " "the drain never stalled" "came after the drain had ended" \
    "resets landed in the middle of a drain" "groups took every high bin" "never drained a count"; do
  grep -q "$message" "$log" || silent="$silent, $message"
done
if tests/units/passed.sh histogram_tile_tb "$log" 2> /dev/null || [ -n "$silent" ]; then
  echo "bench_without_cases: checks that did not fire${silent:-: none, yet the run passed}, see $log"
  exit 1
fi
echo "bench_without_cases: every case check fired"

# Mutants
survivors=
for mutant in $mutants; do
  name=$(basename "$mutant" .sv)
  bench_on "$mutant" "$build/$name"
  if [ -n "$failures" ]; then
    echo "$name: caught, BINS/seed:$failures"
  else
    echo "$name: survived, every run passed"
    survivors="$survivors $name"
  fi
done

if [ -n "$survivors" ]; then
  echo "tile drain mutants: survived:$survivors"
  exit 1
fi
echo "tile drain mutants: every mutant caught"
