#!/bin/sh
set -u
c=rtl/common
r=rtl/rx
secded="$c/secded_pkg.sv $c/secded_enc.sv $c/secded_dec.sv $c/secded_mem.sv $c/sync_bit.sv $c/sync_handshake.sv $c/secded_tdp.sv"
fifo="$secded $c/sync_gray.sv $c/rst_sync.sv $c/dcfifo.sv"
lane="$fifo $c/crc_pkg.sv $c/crc8.sv $c/code8b10b_pkg.sv $c/dec8b10b.sv $r/rx_align.sv $r/rx_train.sv $r/rx_frame.sv $r/rx_lane.sv"
status=0

lint() {
  top=$1
  shift
  if verilator --lint-only -Wall --top-module "$top" "$@" > build/common/lint_$top.log 2>&1; then
    echo "lint $top $*" | cut -c1-60
  else
    cat build/common/lint_$top.log
    echo "FAIL lint $top"
    status=1
  fi
}

mkdir -p build/common
lint secded_ram $secded $c/secded_ram.sv
lint secded_tdp $secded
lint dcfifo $fifo
lint dcfifo -GCORE_READ=0 $fifo
lint dcfifo -GBEATS=20 -GBEAT_W=8 -GADDR_W=10 -GDROP=1 $fifo
lint sync_bit $c/sync_bit.sv
lint sync_pulse $c/sync_pulse.sv
lint sync_gray $c/sync_gray.sv
lint sync_handshake $c/sync_bit.sv $c/sync_handshake.sv
lint rst_sync $c/rst_sync.sv
lint tmr_vote $c/tmr_vote.sv
lint tmr_reset_sync $c/rst_sync.sv $c/tmr_vote.sv $c/tmr_reset_sync.sv
lint crc8 $c/crc_pkg.sv $c/crc8.sv
lint crc32 $c/crc_pkg.sv $c/crc32.sv
lint enc8b10b $c/code8b10b_pkg.sv $c/enc8b10b.sv
lint dec8b10b $c/code8b10b_pkg.sv $c/dec8b10b.sv
lint rx_lane $lane

all="$lane $c/secded_ram.sv $c/sync_pulse.sv $c/tmr_vote.sv $c/tmr_reset_sync.sv $c/crc32.sv $c/enc8b10b.sv"
if yosys -q -p "read_slang $all --top rx_lane --top secded_ram --top sync_pulse --top tmr_reset_sync --top crc32 --top enc8b10b" \
     > build/common/slang.log 2>&1; then
  echo "read_slang: all cells elaborate"
else
  tail -30 build/common/slang.log
  echo "FAIL read_slang"
  status=1
fi
exit $status
