// Output I/O of both groups: edge clocks in banks 2 and 3, the tx_clk divider, and an ODDRX2F per lane and per forwarded clock.
module tx_io #(
  parameter int GROUPS = 2,
  parameter int LANES = 4                        // per group
) (
  input  logic                               ref_clk,
  input  logic                               ref_rst,
  input  logic                               hold,      // asynchronous, holds the tx domain in reset
  input  logic                               pll_clk,   // 280 MHz from the tx PLL

  // CLOCK AND RESET
  output logic                               clk,       // 140 MHz tx_clk
  output logic                               rst,
  output logic [2:0]                         rst_copy,

  // LANES
  input  logic [GROUPS-1:0][LANES-1:0][3:0]  data,      // first bit to leave in bit 0

  // PINS
  output logic [GROUPS-1:0]                  clk_pin,
  output logic [GROUPS-1:0][LANES-1:0]       data_pin
);

  logic eclk_stop;
  logic divider_reset;
  logic ready;
  logic [GROUPS-1:0] eclk;

  // CLOCK START
  eclk_start start (
    .ref_clk, .ref_rst, .hold,
    .eclk_stop, .divider_reset, .ready
  );

  // EDGE CLOCKS AND DIVIDER
  // Each bank gets its own edge clock from the same PLL output. The divider runs from the bank 2
  // edge clock and its output clocks the ODDRX2F words of both banks, which relies on the two
  // edge-clock trees having a small skew against each other.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_eclk
    ECLKSYNCB eclk_sync (
      .ECLKI(pll_clk), .STOP(eclk_stop), .ECLKO(eclk[group])
    );
  end

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(eclk[0]), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk)
  );

  // RESET
  tmr_reset_sync reset_sync (
    .clk, .rst_in({3{!ready}}), .rst_copy, .rst_voted(rst)
  );

  // SERIALIZERS
  // The forwarded clock is the pattern 1010, so its edges line up with the data transitions.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    ODDRX2F clock_serializer (
      .SCLK(clk), .ECLK(eclk[group]), .RST(divider_reset),
      .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clk_pin[group])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      ODDRX2F serializer (
        .SCLK(clk), .ECLK(eclk[group]), .RST(divider_reset),
        .D0(data[group][lane][0]), .D1(data[group][lane][1]),
        .D2(data[group][lane][2]), .D3(data[group][lane][3]),
        .Q(data_pin[group][lane])
      );
    end
  end

endmodule
