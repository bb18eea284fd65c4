#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=build/seeding/synth
mkdir -p $out
yosys -q -l $out/yosys.log -p "read_slang $(tr '\n' ' ' < sim/seeding/files.f) --top seeding_top; synth_ecp5 -top seeding_top; tee -q -o $out/stat.txt stat -width" \
  > /dev/null 2>&1 || { echo "FAIL seeding_top synthesis, see $out/yosys.log"; exit 1; }
luts=$(awk '$2 == "LUT4" {n = $1} END {if (n == "") exit 1; print n}' $out/stat.txt) || { echo "FAIL no LUT4 count"; exit 1; }
pdp=$(awk '$2 == "PDPW16KD" {n = $1} END {print n + 0}' $out/stat.txt)
tdp=$(awk '$2 == "DP16KD" {n = $1} END {print n + 0}' $out/stat.txt)
echo "seeding_top: LUT4 $luts, PDPW16KD $pdp, DP16KD $tdp"
limit=${1:-32}
if [ $((pdp + tdp)) -gt "$limit" ]; then
  echo "FAIL block RAMs $((pdp + tdp)) above $limit"
  exit 1
fi
