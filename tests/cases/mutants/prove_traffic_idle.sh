#!/bin/sh
# Proves by induction that writer_stopped, ready_valid and reader_idle are never high together, so
# the mutant that drops !ready_valid from the top's traffic_idle changes nothing; then requires the
# proof to fail for the weaker claim without reader_idle, which a busy reader makes false
# Usage, from the project root: tests/cases/mutants/prove_traffic_idle.sh [FOLDER]
set -u

folder=${1:-build/mutants/traffic_idle}
cases=$(dirname "$0")

rm -rf "$folder"
mkdir -p "$folder"

# The formal reader takes the package import at file level and no concurrent assertions
cp rtl/rasterizer_pkg.sv "$cases/traffic_idle_wrap.sv" "$folder/"
for module in write_control read_sequencer; do
  { echo 'import rasterizer_pkg::*;'
    sed -e '/^  import rasterizer_pkg::\*;$/d' -e '/^  \/\/ Checks$/,/^endmodule$/{/^endmodule$/!d}' "rtl/$module.sv"
  } > "$folder/$module.sv"
  grep -q 'assert property' "$folder/$module.sv" && { echo "prove_traffic_idle: assertions left in $module"; exit 2; }
done

# $1 task name, $2 define
write_sby() {
  cat > "$folder/$1.sby" <<SBY
[options]
mode prove
depth 40
multiclock off

[engines]
smtbmc

[script]
read -formal $2 rasterizer_pkg.sv write_control.sv read_sequencer.sv traffic_idle_wrap.sv
prep -top traffic_idle_wrap

[files]
rasterizer_pkg.sv
write_control.sv
read_sequencer.sv
traffic_idle_wrap.sv
SBY
}

write_sby claim ''
write_sby weaker '-DWEAKER'

status=0
if (cd "$folder" && sby -f claim.sby > claim.log 2>&1) && grep -q 'DONE (PASS' "$folder/claim.log"; then
  echo "PASS traffic_idle: $(grep -o 'successful proof by k-induction' "$folder/claim.log" | head -n 1)"
else
  echo "FAIL traffic_idle: not proved, log $folder/claim.log"
  status=1
fi
if (cd "$folder" && sby -f weaker.sby > weaker.log 2>&1); then
  echo "FAIL traffic_idle weaker claim: proved, so the setup may be vacuous, log $folder/weaker.log"
  status=1
elif grep -q 'DONE (FAIL' "$folder/weaker.log"; then
  echo "PASS traffic_idle weaker claim: fails, as it must with a busy reader"
else
  echo "FAIL traffic_idle weaker claim: no answer, log $folder/weaker.log"
  status=1
fi
exit $status
