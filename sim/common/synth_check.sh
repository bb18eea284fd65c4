#!/bin/sh
set -u
c=rtl/common
r=rtl/rx
out=build/common/synth
mkdir -p $out
lane="$c/secded_pkg.sv $c/secded_enc.sv $c/secded_dec.sv $c/secded_mem.sv $c/sync_bit.sv $c/sync_handshake.sv $c/secded_tdp.sv $c/sync_gray.sv $c/rst_sync.sv $c/dcfifo.sv $c/crc_pkg.sv $c/crc8.sv $c/code8b10b_pkg.sv $c/dec8b10b.sv $r/rx_align.sv $r/rx_train.sv $r/rx_frame.sv $r/rx_lane.sv"
status=0

# count CELL in the whole-design statistics of REPORT, or fail when it is missing
count() {
  awk -v cell="$2" '/design hierarchy/ {h = 1} $2 == cell {a = $1; if (h) n = $1}
    END {if (n == "") n = a; if (n == "") exit 1; print n}' "$1"
}

expect() {
  name=$1 report=$2 cell=$3 want=$4
  got=$(count "$report" "$cell") || got=missing
  if [ "$got" = "$want" ]; then
    echo "$name: $cell $got"
  else
    echo "FAIL $name: $cell $got, expected $want"
    status=1
  fi
}

yosys -q -l $out/secded_ram.log -p "read_slang $lane $c/secded_ram.sv --top secded_ram; synth_ecp5 -top secded_ram; tee -q -o $out/secded_ram.stat stat -width" \
  > /dev/null 2>&1 || { echo "FAIL secded_ram synthesis"; status=1; }
expect "secded_ram 36x512" $out/secded_ram.stat DP16KD 3

yosys -q -l $out/rx_lane.log -p "read_slang $lane --top rx_lane; synth_ecp5 -top rx_lane; tee -q -o $out/rx_lane.stat stat -width" \
  > /dev/null 2>&1 || { echo "FAIL rx_lane synthesis"; status=1; }
expect "rx_lane" $out/rx_lane.stat DP16KD 1
echo "rx_lane: $(count $out/rx_lane.stat LUT4) LUT4, $(count $out/rx_lane.stat TRELLIS_FF) flip-flops"

yosys -q -l $out/tmr.log -p "read_slang --keep-hierarchy $c/rst_sync.sv $c/tmr_vote.sv $c/tmr_reset_sync.sv --top tmr_reset_sync; synth_ecp5 -top tmr_reset_sync; tee -q -o $out/tmr.stat stat -width" \
  > /dev/null 2>&1 || { echo "FAIL tmr_reset_sync synthesis"; status=1; }
expect "tmr_reset_sync" $out/tmr.stat TRELLIS_FF 6
exit $status
