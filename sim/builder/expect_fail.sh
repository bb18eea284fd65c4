#!/usr/bin/env bash
set -uo pipefail
[ $# -eq 3 ] || { echo "usage: expect_fail.sh case plant check"; exit 2; }
cd "$(dirname "$0")/../.."
mkdir -p build/buildertb
base=build/buildertb/base-$1.log
log=build/buildertb/plant-$1-$2.log

# The check must pass without the plant, or a fail under it proves nothing.
sim/builder/run.sh --case="$1" > "$base" 2>&1
if grep -q "^FAIL build" "$base"; then echo "testbench did not build"; exit 1; fi
if grep -q "^FAIL $3: " "$base"; then echo "the $3 check already fails in case $1 without a plant"; exit 1; fi

sim/builder/run.sh --case="$1" --plant="$2" > "$log" 2>&1
status=$?
tail -5 "$log"
if [ $status -eq 0 ]; then echo "planted fault $2 in case $1 was not detected"; exit 1; fi
if [ $status -ne 1 ]; then echo "planted run ended with status $status"; exit 1; fi
grep -q "^FAIL $3: " "$log" || { echo "planted run failed without the $3 check firing"; exit 1; }
echo "planted fault $2 in case $1 caught by the $3 check"
