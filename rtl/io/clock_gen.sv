// Three PLLs that derive the transmit, core, lane and Ethernet clocks from the 40 MHz reference.
module clock_gen (
  input  logic ref_clk,       // 40 MHz, from the upper-right PLL input pin
  output logic tx_pll_clk,    // 280 MHz, feeds the tx edge clocks
  output logic core_clk,      // 96 MHz
  output logic lane_clk,      // 75 MHz
  output logic eth_tx_clk,    // 125 MHz
  output logic eth_tx_clk90,  // 125 MHz, 90 degrees after eth_tx_clk
  output logic tx_pll_locked,
  output logic core_pll_locked,
  output logic lane_pll_locked
);

  logic [5:0] tx_pll_unused;
  logic [5:0] core_pll_unused;
  logic [3:0] lane_pll_unused;

  // The PLLs are kept even while nothing uses an output, so that the clock plan is always built
  // and timed. The BEL names are the nextpnr sites of the LFE5U-85F.

  // TX PLL, upper right
  // PFD 40 MHz, VCO 40 * 7 * 2 = 560 MHz. The reference pin has a dedicated path to this site only.
  (* BEL = "X125/Y4/EHXPLL_UR", keep *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (7),
    .CLKOP_DIV     (2),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_pll_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_clk), .CLKOS(tx_pll_unused[0]), .CLKOS2(tx_pll_unused[1]), .CLKOS3(tx_pll_unused[2]),
    .LOCK(tx_pll_locked), .INTLOCK(tx_pll_unused[3]), .REFCLK(tx_pll_unused[4]), .CLKINTFB(tx_pll_unused[5])
  );

  // CORE PLL, lower right
  // PFD 8 MHz, VCO 8 * 12 * 5 = 480 MHz
  (* BEL = "X124/Y94/EHXPLL_LR", keep *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (12),
    .CLKOP_DIV     (5),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) core_pll (
    .CLKI(ref_clk), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(core_pll_unused[0]), .CLKOS2(core_pll_unused[1]), .CLKOS3(core_pll_unused[2]),
    .LOCK(core_pll_locked), .INTLOCK(core_pll_unused[3]), .REFCLK(core_pll_unused[4]), .CLKINTFB(core_pll_unused[5])
  );

  // LANE AND ETHERNET PLL, upper left
  // PFD 5 MHz, VCO 5 * 25 * 6 = 750 MHz. CLKOS2 is 1.5 VCO periods (2 ns) after CLKOP, because
  // the secondary phase counts from DIV - 1 and each FPHASE step is an eighth of a VCO period.
  (* BEL = "X1/Y4/EHXPLL_UL", keep *)
  EHXPLLL #(
    .CLKI_DIV      (8),
    .CLKFB_DIV     (25),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (10),
    .CLKOS2_DIV    (6),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOP_FPHASE  (0),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (0),
    .CLKOS2_CPHASE (6),
    .CLKOS2_FPHASE (4),
    .FEEDBK_PATH   ("CLKOP")
  ) lane_pll (
    .CLKI(ref_clk), .CLKFB(eth_tx_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk), .CLKOS(lane_clk), .CLKOS2(eth_tx_clk90), .CLKOS3(lane_pll_unused[0]),
    .LOCK(lane_pll_locked), .INTLOCK(lane_pll_unused[1]), .REFCLK(lane_pll_unused[2]), .CLKINTFB(lane_pll_unused[3])
  );

endmodule
