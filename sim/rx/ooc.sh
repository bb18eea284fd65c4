#!/bin/sh
set -u
seeds=${*:-1 2 3 4}
out=${OOC_DIR:-build/rx/ooc}
c=rtl/common
r=rtl/rx
lane="$c/secded_pkg.sv $c/secded_enc.sv $c/secded_dec.sv $c/secded_mem.sv $c/sync_bit.sv $c/sync_handshake.sv $c/secded_tdp.sv $c/sync_gray.sv $c/rst_sync.sv $c/dcfifo.sv $c/crc_pkg.sv $c/crc8.sv $c/code8b10b_pkg.sv $c/dec8b10b.sv $r/rx_align.sv $r/rx_train.sv $r/rx_frame.sv $r/rx_lane.sv"
mkdir -p $out

yosys -l $out/synth.log -p "read_slang $lane --top rx_lane; synth_ecp5 -top rx_lane -json $out/rx_lane.json; tee -q -o $out/synth_stat.txt stat" \
  > /dev/null 2>&1 || { echo "FAIL rx_lane synthesis"; exit 1; }

# Size with the hierarchy kept and the fast LUT mapping, as the unit budgets are counted
yosys -l $out/size.log -p "read_slang $lane --top rx_lane --keep-hierarchy; hierarchy -top rx_lane; scratchpad -set abc9.verify 0; \
  synth_ecp5 -top rx_lane -noflatten -run begin:map_luts; techmap -map +/lattice/latches_map.v; \
  abc9 -W 300 -script \"+&st;&if,-W,300,-K,4;&mfs\"; clean; synth_ecp5 -top rx_lane -noflatten -run map_cells:; \
  tee -q -o $out/size_stat.txt stat" > /dev/null 2>&1 || { echo "FAIL rx_lane size synthesis"; exit 1; }

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $seed \
    --json $out/rx_lane.json --pre-pack sim/rx/ooc_clocks.py --report $out/report_$seed.json \
    -l $out/pnr_$seed.log > /dev/null 2>&1 &
done
wait

status=0
# The flat netlist has one module, the kept hierarchy ends with its totals
for report in synth_stat size_stat; do
  awk -v name=$report '/design hierarchy/ {h = 1} $2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$/ {n[$2] = $1}
    END {if (n["LUT4"] == "" || (name == "size_stat" && !h)) {print "FAIL " name ": no cell counts"; exit 1}
         for (cell in n) print name, cell, n[cell]
         print name, "logic cells", n["LUT4"] + 2 * n["CCU2C"] + 2 * n["TRELLIS_DPR16X4"]}' $out/$report.txt || status=1
done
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
