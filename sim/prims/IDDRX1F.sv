// Behavioural model of the ECP5 1:2 input DDR cell, for simulation only.
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"   // the models have no global set/reset
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,   // sampled on the rising edge
  output logic Q1    // sampled on the falling edge that follows it
);
  timeunit 1ps;
  timeprecision 1ps;

  logic rise;
  logic fall;

  initial begin
    rise = 1'b0;
    fall = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) rise <= 1'b0;
    else     rise <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else     fall <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
  end
endmodule
