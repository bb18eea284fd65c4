// Behavioural model of the ECP5 dynamic input delay, for simulation only.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  // Assumed tap size of 25 ps over 128 taps. Only the adjustable part of the delay is modelled,
  // not the fixed insertion delay of the input path.
  localparam int TapDelay = 25;
  localparam int LastTap = 127;

  int tap;

  initial begin
    tap = DEL_VALUE;
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $warning("DELAYF model: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
  end

  // LOADN low loads DEL_VALUE. Each MOVE rising edge adds a tap (DIRECTION low) or removes one.
  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)                          tap <= DEL_VALUE;
    else if (!DIRECTION && tap < LastTap) tap <= tap + 1;
    else if (DIRECTION && tap > 0)        tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? tap == 0 : tap == LastTap;

  // Transport delay, every edge of A is kept. Tap 0 is a zero delay.
  // Each edge is forked into its own process, because Verilator runs an intra-assignment delay
  // in an always block as a wait and loses every edge that comes during it, which corrupted the
  // data at delays over one bit. The edge list is spelt out, because a fork under a plain @(A)
  // does not converge in Verilator.
  task automatic launch(input logic value, input int latency);
    /* verilator lint_off ZERODLY */
    #(latency) Z = value;
    /* verilator lint_on ZERODLY */
  endtask

  always @(posedge A or negedge A) fork launch(A, tap * TapDelay); join_none

endmodule
