#!/bin/sh
# Runs a host bench with a planted fault and passes only if the named check reports it.
set -u
name=$1
bench=${2:-host_tb}
binary=build/host/$bench/obj/V$bench
log=build/host/$bench/plant_$name.log
[ -x $binary ] || { echo "FAIL: $binary is not built"; exit 1; }
$binary +plant=$name > $log 2>&1
if grep -q "^PASS $bench" $log; then echo "planted fault $name was not detected"; exit 1; fi
grep "^FAIL " $log | head -5
grep -q "^FAIL $name:" $log || { echo "planted fault $name was not reported by its own check"; exit 1; }
echo "planted fault $name detected"
