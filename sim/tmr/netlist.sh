#!/bin/sh
set -u
out=build/tmr/netlist
mkdir -p $out
c=rtl/common
sync="$c/rst_sync.sv $c/tmr_vote.sv $c/tmr_reset_sync.sv"
case=$1

synth() {
  top=$1
  options=$2
  shift 2
  yosys -q -l $out/$case.log -p "read_slang $options $* --top $top; scratchpad -set abc9.verify 0; \
    synth_ecp5 -top $top; write_json $out/$case.json" > /dev/null 2>&1 \
    || { echo "FAIL $case: synthesis, see $out/$case.log"; exit 1; }
}

check() {
  python3 pnr/check_copies.py --json $out/$case.json --report $out/$case.txt "$@"
}

case $case in
  sync)
    synth tmr_reset_sync --keep-hierarchy $sync
    check --top tmr_reset_sync --require 'u_copy#' --drivers rst_copy --fan-in ;;
  ctrl)
    synth reset_ctrl --keep-hierarchy $c/tmr_vote.sv rtl/io/reset_copy.sv rtl/io/reset_ctrl.sv
    check --top reset_ctrl --require 'gen_copy[#].state' --drivers pll_hold regs_hold --fan-in ;;
  tied)
    synth tied_reset_sync --keep-hierarchy $sync sim/tmr/tied_reset_sync.sv
    check --top tied_reset_sync --require 'u_sync.u_copy#' --drivers rst_copy --fan-in ;;
  rx_io|tx_io)
    # The three chains share one start sequencer, so the fan-in check is expected to fail
    synth $case --keep-hierarchy "-v $(yosys-config --datdir)/ecp5/cells_bb.v" $sync \
      rtl/io/eclk_start.sv rtl/${case%%_*}/$case.sv
    check --top $case --require 'reset_sync.u_copy#' --drivers rst_copy --fan-in ;;
  rx_io-shared|tx_io-shared)
    # Planted: a flop on the reset source, shared by all three chains
    unit=${case%-shared}
    sed -e 's/\.rst_in({3{!ready}})/.rst_in({3{!ready_late}})/' \
      -e 's|^  tmr_reset_sync reset_sync ($|  logic ready_late;\n  always_ff @(posedge clk) ready_late <= ready;\n\n&|' \
      rtl/${unit%%_*}/$unit.sv > $out/$case.sv
    grep -q '!ready_late' $out/$case.sv && grep -q 'ready_late <= ready' $out/$case.sv \
      || { echo "FAIL $case: the plant no longer applies to rtl/${unit%%_*}/$unit.sv"; exit 1; }
    synth $unit --keep-hierarchy "-v $(yosys-config --datdir)/ecp5/cells_bb.v" $sync \
      rtl/io/eclk_start.sv $out/$case.sv
    check --top $unit --require 'reset_sync.u_copy#' --drivers rst_copy --fan-in ;;
  merged)
    # Read without --keep-hierarchy, the chains of a synchronizer with one source merge
    synth tied_reset_sync "" $sync sim/tmr/tied_reset_sync.sv
    check --top tied_reset_sync --require --drivers rst_copy --fan-in ;;
  shared)
    # Three kept copies, but copy 0 drives every branch
    synth shared_reset_sync --keep-hierarchy $sync sim/tmr/shared_reset_sync.sv
    check --top shared_reset_sync --require 'u_copy#' --drivers rst_copy --fan-in ;;
  top)
    # The whole design from the flow's synthesis, direct drivers only, because the register
    # file's reset requests legitimately reach every copy
    test -f build/flow/archerfish.json || { echo "FAIL top: no build/flow/archerfish.json"; exit 1; }
    python3 pnr/check_copies.py --json build/flow/archerfish.json --report $out/top.txt \
      --drivers core_reset.rst_copy regs_reset.rst_copy lane_reset.rst_copy \
      eth_tx_reset.rst_copy eth_rx_reset.rst_copy rx0_io.reset_sync.rst_copy \
      rx1_io.reset_sync.rst_copy tx_io.reset_sync.rst_copy resets.pll_hold resets.regs_hold ;;
  *)
    echo "FAIL unknown case $case"
    exit 1 ;;
esac
