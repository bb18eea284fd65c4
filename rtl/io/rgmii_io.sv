// RGMII pins: IDDRX1F on the receive data and control, ODDRX1F on the transmit data, control and clock.
module rgmii_io (
  // PINS
  input  logic       rxc_pin,
  input  logic       rx_ctl_pin,
  input  logic [3:0] rxd_pin,
  output logic       txc_pin,
  output logic       tx_ctl_pin,
  output logic [3:0] txd_pin,

  // RECEIVE, eth_rx_clk
  output logic       rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er,

  // TRANSMIT, eth_tx_clk
  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er
);

  logic       rx_ctl_rise;
  logic       rx_ctl_fall;

  assign rx_clk = rxc_pin;

  // RECEIVE
  // The input cells are kept while no MAC reads them. Low nibble and RX_DV on the rising edge, high nibble and RX_DV xor RX_ER on the falling edge.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_rxd
    (* keep *)
    IDDRX1F rxd_ddr (
      .D(rxd_pin[bit_index]), .SCLK(rxc_pin), .RST(1'b0),
      .Q0(rx_data[bit_index]), .Q1(rx_data[bit_index + 4])
    );
  end

  (* keep *)
  IDDRX1F rx_ctl_ddr (
    .D(rx_ctl_pin), .SCLK(rxc_pin), .RST(1'b0),
    .Q0(rx_ctl_rise), .Q1(rx_ctl_fall)
  );

  assign rx_dv = rx_ctl_rise;
  assign rx_er = rx_ctl_rise ^ rx_ctl_fall;

  // TRANSMIT
  // No output cell has a reset. The MAC holds TX_EN low while it is in reset.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_txd
    ODDRX1F txd_ddr (
      .SCLK(tx_clk), .RST(1'b0),
      .D0(tx_data[bit_index]), .D1(tx_data[bit_index + 4]), .Q(txd_pin[bit_index])
    );
  end

  ODDRX1F tx_ctl_ddr (
    .SCLK(tx_clk), .RST(1'b0),
    .D0(tx_en), .D1(tx_en ^ tx_er), .Q(tx_ctl_pin)
  );

  // TXC is sent from the 90 degree clock, so it reaches the PHY centred in the data eye and the
  // PHY needs no transmit delay of its own.
  ODDRX1F txc_ddr (
    .SCLK(tx_clk90), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .Q(txc_pin)
  );

endmodule
