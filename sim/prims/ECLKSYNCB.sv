// Behavioural model of the ECP5 edge-clock gate, for simulation only.
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [1:0] stop_sync;

  initial begin
    stop_sync = 2'b00;
  end

  // STOP is resynchronised on falling edges, so the gate only opens or closes while ECLKI is low
  always @(negedge ECLKI) stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI && !stop_sync[1];
endmodule
