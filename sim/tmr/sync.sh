#!/bin/sh
set -u
plant=${1:-}
dir=build/tmr/sync${plant:+_$plant}
mkdir -p $dir
c=rtl/common
sources="$c/rst_sync.sv $c/tmr_vote.sv $c/tmr_reset_sync.sv sim/tmr/shared_reset_sync.sv sim/tmr/tmr_sync_tb.sv"
define=
[ "$plant" = shared ] && define=-DPLANT_SHARED

stale=1
if [ -x $dir/obj/Vtmr_sync_tb ]; then
  stale=0
  for f in sim/tmr/sync.sh $sources; do
    [ $f -nt $dir/obj/Vtmr_sync_tb ] && stale=1
  done
fi
[ $stale -eq 0 ] || verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint \
  -Wno-style $define --top-module tmr_sync_tb -Mdir $dir/obj \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" $sources > $dir/build.log 2>&1 \
  || { tail -20 $dir/build.log; echo "FAIL tmr_sync_tb: build"; exit 1; }

$dir/obj/Vtmr_sync_tb > $dir/run.log 2>&1
status=$?
grep -v '^upset ' $dir/run.log | tail -30

if [ -z "$plant" ]; then
  [ $status -eq 0 ] && grep -q '^PASS tmr_sync_tb$' $dir/run.log && exit 0
  echo "FAIL tmr_sync_tb: status $status"
  exit 1
fi

# The shared chain must be caught on both the voted branch and the copies
if [ $status -ne 0 ] && grep -q 'voted branch moved' $dir/run.log && grep -q 'copies 111 disturbed' $dir/run.log; then
  echo "planted shared chain detected"
  exit 0
fi
echo "FAIL planted shared chain not detected"
exit 1
