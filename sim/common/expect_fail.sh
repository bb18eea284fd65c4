#!/bin/sh
set -u
top=$1
list=$2
shift 2
area=$(basename "$(dirname "$list")")
dir=build/$area/$top
sh sim/common/run_tb.sh "$top" "$list" "$@" > "$dir.plant.log" 2>&1
status=$?
tail -20 "$dir.plant.log"
if grep -q "FAIL $top: build" "$dir.plant.log"; then echo "planted run did not build"; exit 1; fi
if [ $status -eq 0 ]; then echo "planted fault in $top was not detected"; exit 1; fi
grep -q "FAIL " "$dir/run.log" || { echo "planted run failed without a check firing"; exit 1; }
echo "planted fault in $top detected"
exit 0
