#!/bin/sh
# Synthesizes host_top alone with synth_ecp5 and prints its LUT, flip-flop and block RAM counts.
set -u
out=build/host/synth
mkdir -p $out
yosys -l $out/host_top.log -p "read_slang --keep-hierarchy -f sim/host/rtl.f --top host_top; synth_ecp5 -top host_top -json $out/host_top.json; tee -q -o $out/host_top.stat stat -width" \
  > /dev/null 2>&1 || { tail -20 $out/host_top.log; echo "FAIL host_top synthesis"; exit 1; }
for cell in LUT4 CCU2C TRELLIS_FF DP16KD TRELLIS_DPR16X4 MULT18X18D; do
  n=$(awk -v cell="$cell" '/design hierarchy/ {h = 1} $2 == cell {a = $1; if (h) n = $1} END {print (n == "" ? (a == "" ? 0 : a) : n)}' $out/host_top.stat)
  echo "host_top: $cell $n"
done
