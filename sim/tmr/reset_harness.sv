// Reset generation of the top level, wired as in archerfish_top, with an upset hook on every flop.
`ifndef LOCK_CYCLES
`define LOCK_CYCLES 256
`endif

module reset_harness (
  input  logic        ref_clk,
  input  logic        core_clk,
  input  logic        lane_clk,
  input  logic        eth_tx_clk,
  input  logic        eth_rx_clk,
  input  logic        tx_clk,
  input  logic        rx_clk,
  input  logic [2:0]  pll_locked,      // lane, core, tx
  input  logic        full_reset,
  input  logic        plant_fanout,    // copy 0 of the core hold drives all three core chains
  input  logic        plant_swap,      // copy 2 of the core chain takes the register-file hold
  input  logic        upset,           // flips the flop below on its rising edge
  input  int          upset_unit,
  input  int          upset_copy,
  input  int          upset_register,
  input  int          upset_bit,
  output logic [10:0][2:0] branch,     // reset branch of each copy
  output logic [12:0] voted            // voted and single-copy reset signals
);

  /* verilator hier_block */

  // REFERENCE DOMAIN
  logic       ref_rst;
  logic [2:0] tx_pll_hold;
  logic [2:0] core_pll_hold;
  logic [2:0] lane_pll_hold;
  logic [2:0] regs_hold;

  // The lock filter is shortened for CI runs, the same for every instance of the hierarchical
  // block, so it is set by a define rather than a parameter
  reset_ctrl #(.PLLS(3), .CORE_PLL(1), .LOCK_CYCLES(`LOCK_CYCLES)) resets (
    .ref_clk,
    .pll_locked,
    .full_reset,
    .ref_rst,
    .pll_hold({lane_pll_hold, core_pll_hold, tx_pll_hold}),
    .regs_hold
  );

  // DOMAIN SYNCHRONIZERS
  logic [2:0] core_rst_in;
  logic       core_rst;
  logic [2:0] core_rst_copy;
  logic       regs_rst;
  logic [2:0] regs_rst_copy;
  logic       lane_rst;
  logic [2:0] lane_rst_copy;
  logic       eth_tx_rst;
  logic [2:0] eth_tx_rst_copy;
  logic       eth_rx_rst;
  logic [2:0] eth_rx_rst_copy;

  always_comb begin
    core_rst_in = core_pll_hold;
    if (plant_fanout) core_rst_in = {3{core_pll_hold[0]}};
    if (plant_swap) core_rst_in[2] = regs_hold[2];
  end

  tmr_reset_sync core_reset (
    .clk(core_clk), .rst_in(core_rst_in), .rst_copy(core_rst_copy), .rst_voted(core_rst)
  );

  tmr_reset_sync regs_reset (
    .clk(core_clk), .rst_in(regs_hold), .rst_copy(regs_rst_copy), .rst_voted(regs_rst)
  );

  tmr_reset_sync lane_reset (
    .clk(lane_clk), .rst_in(lane_pll_hold), .rst_copy(lane_rst_copy), .rst_voted(lane_rst)
  );

  tmr_reset_sync eth_tx_reset (
    .clk(eth_tx_clk), .rst_in(lane_pll_hold), .rst_copy(eth_tx_rst_copy), .rst_voted(eth_tx_rst)
  );

  tmr_reset_sync eth_rx_reset (
    .clk(eth_rx_clk), .rst_in(lane_pll_hold), .rst_copy(eth_rx_rst_copy), .rst_voted(eth_rx_rst)
  );

  // EDGE-CLOCK DOMAINS
  // As in tx_io and rx_io, one start sequencer per domain drives all three chains
  logic       tx_hold;
  logic       unused_tx_mismatch;
  logic       tx_stop;
  logic       tx_divider_reset;
  logic       tx_ready;
  logic       tx_rst;
  logic [2:0] tx_rst_copy;
  logic       rx_stop;
  logic       rx_divider_reset;
  logic       rx_ready;
  logic       rx_rst;
  logic [2:0] rx_rst_copy;

  tmr_vote #(.WIDTH(1)) tx_hold_vote (
    .a(tx_pll_hold[0]), .b(tx_pll_hold[1]), .c(tx_pll_hold[2]), .q(tx_hold),
    .mismatch(unused_tx_mismatch)
  );

  eclk_start tx_start (
    .ref_clk, .ref_rst, .hold(tx_hold),
    .eclk_stop(tx_stop), .divider_reset(tx_divider_reset), .ready(tx_ready)
  );

  tmr_reset_sync tx_reset (
    .clk(tx_clk), .rst_in({3{!tx_ready}}), .rst_copy(tx_rst_copy), .rst_voted(tx_rst)
  );

  // As in the top level, a full reset holds the input groups through the voted register-file hold
  logic regs_hold_voted;
  logic unused_regs_hold_mismatch;

  tmr_vote #(.WIDTH(1)) regs_hold_vote (
    .a(regs_hold[0]), .b(regs_hold[1]), .c(regs_hold[2]), .q(regs_hold_voted),
    .mismatch(unused_regs_hold_mismatch)
  );

  eclk_start rx_start (
    .ref_clk, .ref_rst, .hold(regs_hold_voted),
    .eclk_stop(rx_stop), .divider_reset(rx_divider_reset), .ready(rx_ready)
  );

  tmr_reset_sync rx_reset (
    .clk(rx_clk), .rst_in({3{!rx_ready}}), .rst_copy(rx_rst_copy), .rst_voted(rx_rst)
  );

  // OBSERVED SIGNALS
  assign branch = {rx_rst_copy, tx_rst_copy, eth_rx_rst_copy, eth_tx_rst_copy, lane_rst_copy,
                   regs_rst_copy, core_rst_copy, regs_hold, lane_pll_hold, core_pll_hold,
                   tx_pll_hold};
  assign voted = {rx_divider_reset, rx_stop, rx_rst, tx_divider_reset, tx_stop, tx_rst,
                  eth_rx_rst, eth_tx_rst, lane_rst, regs_rst, core_rst, tx_hold, ref_rst};

  // UPSET HOOKS
`ifndef SYNTHESIS
  // Every flop bit that Yosys finds in these cells has a hook here, numbered as in the driver's
  // table. A flop added to the cells without a hook stops the driver.
  task automatic check(input int index, input int width);
    if (index >= width) $fatal(1, "upset bit %0d outside a register of %0d bits", index, width);
  endtask

`define FLIP_STATE(task_name, path) \
  task automatic task_name(input int register, input int index); \
    case (register) \
      0: begin check(index, $bits(path.power_count)); path.power_count[index] = !path.power_count[index]; end \
      1: begin check(index, $bits(path.full_sync)); path.full_sync[index] = !path.full_sync[index]; end \
      2: begin check(index, $bits(path.hold)); path.hold[index] = !path.hold[index]; end \
      3: path.regs = !path.regs; \
      4: begin check(index, $bits(path.gen_pll[0].lock_sync)); path.gen_pll[0].lock_sync[index] = !path.gen_pll[0].lock_sync[index]; end \
      5: begin check(index, $bits(path.gen_pll[1].lock_sync)); path.gen_pll[1].lock_sync[index] = !path.gen_pll[1].lock_sync[index]; end \
      6: begin check(index, $bits(path.gen_pll[2].lock_sync)); path.gen_pll[2].lock_sync[index] = !path.gen_pll[2].lock_sync[index]; end \
      7: begin check(index, $bits(path.gen_pll[0].steady)); path.gen_pll[0].steady[index] = !path.gen_pll[0].steady[index]; end \
      8: begin check(index, $bits(path.gen_pll[1].steady)); path.gen_pll[1].steady[index] = !path.gen_pll[1].steady[index]; end \
      9: begin check(index, $bits(path.gen_pll[2].steady)); path.gen_pll[2].steady[index] = !path.gen_pll[2].steady[index]; end \
      default: $fatal(1, "no upset hook for reset_copy register %0d", register); \
    endcase \
  endtask

  `FLIP_STATE(flip_state0, resets.gen_copy[0].state)
  `FLIP_STATE(flip_state1, resets.gen_copy[1].state)
  `FLIP_STATE(flip_state2, resets.gen_copy[2].state)

`define FLIP_START(task_name, path) \
  task automatic task_name(input int register, input int index); \
    case (register) \
      0: begin check(index, $bits(path.count)); path.count[index] = !path.count[index]; end \
      1: begin check(index, $bits(path.state)); path.state[index] = !path.state[index]; end \
      2: begin check(index, $bits(path.hold_sync)); path.hold_sync[index] = !path.hold_sync[index]; end \
      3: path.divider_reset = !path.divider_reset; \
      4: path.eclk_stop = !path.eclk_stop; \
      5: path.ready = !path.ready; \
      default: $fatal(1, "no upset hook for eclk_start register %0d", register); \
    endcase \
  endtask

  `FLIP_START(flip_tx_start, tx_start)
  `FLIP_START(flip_rx_start, rx_start)

`define FLIP_CHAIN(task_name, path) \
  task automatic task_name(input int copy, input int index); \
    case (copy) \
      0: begin check(index, $bits(path.u_copy0.chain)); path.u_copy0.chain[index] = !path.u_copy0.chain[index]; end \
      1: begin check(index, $bits(path.u_copy1.chain)); path.u_copy1.chain[index] = !path.u_copy1.chain[index]; end \
      default: begin check(index, $bits(path.u_copy2.chain)); path.u_copy2.chain[index] = !path.u_copy2.chain[index]; end \
    endcase \
  endtask

  `FLIP_CHAIN(flip_core_chain, core_reset)
  `FLIP_CHAIN(flip_regs_chain, regs_reset)
  `FLIP_CHAIN(flip_lane_chain, lane_reset)
  `FLIP_CHAIN(flip_eth_tx_chain, eth_tx_reset)
  `FLIP_CHAIN(flip_eth_rx_chain, eth_rx_reset)
  `FLIP_CHAIN(flip_tx_chain, tx_reset)
  `FLIP_CHAIN(flip_rx_chain, rx_reset)

  task automatic flip(input int unit, input int copy, input int register, input int index);
    case (unit)
      0: case (copy)
           0: flip_state0(register, index);
           1: flip_state1(register, index);
           default: flip_state2(register, index);
         endcase
      1: flip_tx_start(register, index);
      2: flip_rx_start(register, index);
      3: flip_core_chain(copy, index);
      4: flip_regs_chain(copy, index);
      5: flip_lane_chain(copy, index);
      6: flip_eth_tx_chain(copy, index);
      7: flip_eth_rx_chain(copy, index);
      8: flip_tx_chain(copy, index);
      9: flip_rx_chain(copy, index);
      default: $fatal(1, "no upset hook for unit %0d", unit);
    endcase
  endtask

  always @(posedge upset) flip(upset_unit, upset_copy, upset_register, upset_bit);
`else
  logic unused_upset;
  assign unused_upset = ^{upset, upset_unit, upset_copy, upset_register, upset_bit};
`endif

endmodule
