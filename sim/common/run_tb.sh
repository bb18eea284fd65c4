#!/bin/sh
set -u
top=$1
list=$2
shift 2
area=$(basename "$(dirname "$list")")
dir=build/$area/$top
mkdir -p "$dir"

stale=1
if [ -x "$dir/obj/V$top" ] && [ -f "$dir/obj/V${top}__ver.d" ]; then
  stale=0
  # Included headers appear only in the dependency list Verilator writes
  for f in sim/common/run_tb.sh $list $(cat "$list") $(sed 's/.*://' "$dir/obj/V${top}__ver.d"); do
    [ "$f" -nt "$dir/obj/V$top" ] && stale=1
  done
fi

[ $stale -eq 0 ] || verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
  --unroll-count 4 -j 8 --top-module "$top" -Mdir "$dir/obj" -f "$list" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "FAIL $top: build"; exit 1; }

"$dir/obj/V$top" "$@" > "$dir/run.log" 2>&1
status=$?
tail -40 "$dir/run.log"
if [ $status -ne 0 ]; then echo "FAIL $top: exit status $status"; exit 1; fi
grep -q "^PASS $top\$" "$dir/run.log" || { echo "FAIL $top: no pass line"; exit 1; }
exit 0
