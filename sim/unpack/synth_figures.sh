#!/bin/sh
# Prints the cell counts of each synthesized unit and fails on a missing report or a unit over
# its multiplier limit.
set -u
dir=$1
shift
status=0

count() {
  awk -v cell="$2" '$2 == cell {n = $1} END {print n == "" ? 0 : n}' "$1"
}

for unit in "$@"; do
  stat=$dir/$unit.stat
  if [ ! -s "$stat" ] || ! grep -Eq "^ +[0-9]+ +cells$" "$stat"; then
    echo "FAIL synth: no statistics for $unit"
    status=1
    continue
  fi
  luts=$(count "$stat" LUT4)
  ffs=$(count "$stat" TRELLIS_FF)
  mults=$(count "$stat" MULT18X18D)
  brams=$(count "$stat" DP16KD)
  echo "$unit: $luts LUT4, $ffs flip-flops, $mults MULT18X18D, $brams DP16KD"
  if [ "$unit" = unpack ] && [ "$mults" -gt 12 ]; then
    echo "FAIL synth: unpack uses $mults multipliers, the limit is 12"
    status=1
  fi
  # Block RAM only behind the SECDED wrapper of the table
  if [ "$unit" != restable ] && [ "$brams" -ne 0 ]; then
    echo "FAIL synth: $unit infers $brams block RAMs without ECC"
    status=1
  fi
done
exit $status
