#!/bin/sh
set -u
seeds=${*:-1 2 3 4}
out=build/rxopt/ooc
c=rtl/common
r=rtl/rx
lane="$c/secded_pkg.sv $c/secded_enc.sv $c/secded_dec.sv $c/secded_mem.sv $c/sync_bit.sv $c/sync_handshake.sv $c/secded_tdp.sv $c/sync_gray.sv $c/rst_sync.sv $c/dcfifo.sv $c/crc_pkg.sv $c/crc8.sv $c/code8b10b_pkg.sv $c/dec8b10b.sv $r/rx_align.sv $r/rx_train.sv $r/rx_frame.sv $r/rx_lane.sv"
mkdir -p $out

yosys -l $out/synth.log -p "read_slang $lane --top rx_lane; synth_ecp5 -top rx_lane -json $out/rx_lane.json; tee -q -o $out/synth_stat.txt stat" \
  > /dev/null 2>&1 || { echo "FAIL rx_lane synthesis"; exit 1; }
yosys -l $out/hier.log -p "read_slang --keep-hierarchy $lane --top rx_lane; synth_ecp5 -noflatten -top rx_lane; tee -q -o $out/hier_stat.txt stat" \
  > /dev/null 2>&1 || { echo "FAIL rx_lane hierarchical synthesis"; exit 1; }

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $seed \
    --json $out/rx_lane.json --pre-pack sim/rx/ooc_clocks.py --report $out/report_$seed.json \
    -l $out/pnr_$seed.log > /dev/null 2>&1 &
done
wait

status=0
awk '/design hierarchy/ {h = 1} $2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$/ && !h {print "synth", $2, $1}' $out/synth_stat.txt
for seed in $seeds; do
  for clock in rx_clk core_clk; do
    line=$(grep "Max frequency for clock *'$clock'" $out/pnr_$seed.log 2>/dev/null | tail -1)
    fmax=$(echo "$line" | sed -n 's/.*: *\([0-9.]*\) MHz.*/\1/p')
    case "$line" in
      *PASS*) echo "seed $seed $clock $fmax MHz PASS" ;;
      *FAIL*) echo "seed $seed $clock $fmax MHz FAIL"; status=1 ;;
      *) echo "FAIL seed $seed $clock: no figure in $out/pnr_$seed.log"; status=1 ;;
    esac
  done
done
exit $status
