// Behavioural model of the ECP5 edge-clock bridge, for simulation only.
module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);
  timeunit 1ps;
  timeprecision 1ps;

  // The silicon switches glitch-free. The model selects at once, as SEL is static here.
  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule
