#!/bin/sh
# Runs host_tb with a planted fault and passes only if the named check reports it.
set -u
name=$1
binary=build/host/host_tb/obj/Vhost_tb
log=build/host/host_tb/plant_$name.log
[ -x $binary ] || { echo "FAIL: $binary is not built"; exit 1; }
$binary +plant=$name > $log 2>&1
if grep -q "^PASS host_tb" $log; then echo "planted fault $name was not detected"; exit 1; fi
grep "^FAIL " $log | head -5
grep -q "^FAIL $name:" $log || { echo "planted fault $name was not reported by its own check"; exit 1; }
echo "planted fault $name detected"
