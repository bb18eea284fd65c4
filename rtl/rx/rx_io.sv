// Input group I/O: forwarded clock to edge clock and group clock, and per lane a DELAYF and an IDDRX2F.
module rx_io #(
  parameter int LANES = 8,
  parameter int DELAY_DEFAULT = 0,   // DELAYF tap loaded while delay_loadn is low
  parameter bit BRIDGE = 1'b0        // route the clock through the side's edge-clock bridge
) (
  input  logic                  ref_clk,
  input  logic                  ref_rst,
  input  logic                  hold,           // asynchronous, holds the group in reset

  // PINS
  input  logic                  clk_pin,        // forwarded 280 MHz clock, true side of the pair
  input  logic [LANES-1:0]      data_pin,

  // GROUP CLOCK AND RESET
  output logic                  eclk,           // 280 MHz edge clock
  output logic                  clk,            // 140 MHz group clock
  output logic                  rst,            // voted group reset
  output logic [2:0]            rst_copy,       // reset branch of each triplicated copy

  // LANES
  output logic [LANES-1:0][3:0] data,           // oldest bit in bit 0
  input  logic [LANES-1:0]      delay_loadn,
  input  logic [LANES-1:0]      delay_move,
  input  logic [LANES-1:0]      delay_direction,
  output logic [LANES-1:0]      delay_limit     // DELAYF CFLAG, tap at either end of its range
);

  logic eclk_stop;
  logic divider_reset;
  logic ready;

  // CLOCK START
  eclk_start start (
    .ref_clk, .ref_rst, .hold,
    .eclk_stop, .divider_reset, .ready
  );

  logic eclk_source;

  // Both bridge inputs take the pin, because nextpnr cannot route a constant to an edge-clock input
  if (BRIDGE) begin : gen_bridge
    ECLKBRIDGECS bridge (
      .CLK0(clk_pin), .CLK1(clk_pin), .SEL(1'b0), .ECSOUT(eclk_source)
    );
  end else begin : gen_direct
    assign eclk_source = clk_pin;
  end

  ECLKSYNCB eclk_sync (
    .ECLKI(eclk_source), .STOP(eclk_stop), .ECLKO(eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk)
  );

  // GROUP RESET
  tmr_reset_sync reset_sync (
    .clk, .rst_in({3{!ready}}), .rst_copy, .rst_voted(rst)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(DELAY_DEFAULT)
    ) delay (
      .A(data_pin[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]), .Z(delayed), .CFLAG(delay_limit[lane])
    );

    // Kept while no receiver reads the lane, so the gearing is always placed and routed
    (* keep *)
    IDDRX2F deserializer (
      .D(delayed), .SCLK(clk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q0(data[lane][0]), .Q1(data[lane][1]), .Q2(data[lane][2]), .Q3(data[lane][3])
    );
  end

endmodule
