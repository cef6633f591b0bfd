#!/bin/sh
# A unit run passes only with its PASS line and no error or failure in its log
bench=$1
log=$2
if grep -q "^PASS $bench" "$log" && ! grep -q -e '^FAIL' -e '%Error' -e '%Warning' -e 'Assertion failed' "$log"; then
  exit 0
fi
echo "units: $bench failed, see $log" >&2
exit 1
