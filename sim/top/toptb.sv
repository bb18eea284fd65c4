// Pin-level shell of the board top, driven and watched by the C++ harness.
module toptb (
  input  logic       ref_clk,
  input  logic       rx0_clk,
  input  logic [7:0] rx0_data,
  input  logic       rx1_clk,
  input  logic [7:0] rx1_data,
  output logic       tx0_clk,
  output logic [3:0] tx0_data,
  output logic       tx1_clk,
  output logic [3:0] tx1_data,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       mdc,
  output logic       phy_reset_n,
  input  logic [2:0] unlock,       // tx, core and lane PLL lock held low
  output logic        open_valid,  // event builder openings, watched for slot reuse
  output logic [2:0]  open_slot,
  output logic [15:0] open_evt
);
  timeunit 1ps;
  timeprecision 1ps;

  wire mdio;

  archerfish_top dut (
    .ref_clk_p(ref_clk),
    .rx0_clk_p(rx0_clk), .rx0_data_p(rx0_data),
    .rx1_clk_p(rx1_clk), .rx1_data_p(rx1_data),
    .tx0_clk_p(tx0_clk), .tx0_data_p(tx0_data),
    .tx1_clk_p(tx1_clk), .tx1_data_p(tx1_data),
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n
  );

  // SLOT PROBE
  // The slot of an event is not visible at the pins, so the builder's open request is taken out
  // by hierarchical reference for cases that need one slot reused.
  assign open_valid = dut.open_valid;
  assign open_slot  = dut.open_slot;
  assign open_evt   = dut.open_evt;

  // DOMAIN RESETS
  // A PLL losing lock is the only cause of a core, lane or tx reset that the pins can reach
  // until the register port works, so the harness holds the model's LOCK output low.
  always @(unlock[0]) begin
    if (unlock[0]) force dut.clocks.tx_pll.LOCK = 1'b0;
    else release dut.clocks.tx_pll.LOCK;
  end

  always @(unlock[1]) begin
    if (unlock[1]) force dut.clocks.core_pll.LOCK = 1'b0;
    else release dut.clocks.core_pll.LOCK;
  end

  always @(unlock[2]) begin
    if (unlock[2]) force dut.clocks.lane_pll.LOCK = 1'b0;
    else release dut.clocks.lane_pll.LOCK;
  end
endmodule
