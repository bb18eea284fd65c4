// Behavioural model of the ECP5 2:1 output DDR cell, for simulation only.
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"   // the models have no global set/reset
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,   // sent while SCLK is high
  input  logic D1,   // sent while SCLK is low
  output logic Q
);
  timeunit 1ps;
  timeprecision 1ps;

  logic second;

  initial begin
    second = 1'b0;
    Q = 1'b0;
  end

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      second <= D1;
    end else begin
      Q <= second;
    end
  end
endmodule
