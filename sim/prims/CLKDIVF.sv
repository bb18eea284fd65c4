// Behavioural model of the ECP5 edge-clock divider (DIV "2.0" only), for simulation only.
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",   // the models have no global set/reset
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  timeunit 1ps;
  timeprecision 1ps;

  // Assumed clock-to-out of the divider. The DDR models use it to order SCLK after the ECLK edge
  // that starts each word, as the silicon does.
  localparam int OutputDelay = 100;

  logic divided;
  logic align_seen;

  initial begin
    divided = 1'b0;
    align_seen = 1'b0;
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  // First CLKI rising edge after RST sets CDIVX, so CDIVX rises with every second CLKI rising edge
  // counted from the release. An ALIGNWD rising edge holds the divider for one CLKI cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) divided <= !divided;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  always @(divided) CDIVX <= #(OutputDelay) divided;
  /* verilator lint_on SYNCASYNCNET */

endmodule
