// A triplicated reset synchronizer fed from one source, as in rx_io and tx_io.
module tied_reset_sync (
  input  logic       clk,
  input  logic       rst_in,
  output logic [2:0] rst_copy,
  output logic       rst_voted
);

  tmr_reset_sync u_sync (.clk, .rst_in({3{rst_in}}), .rst_copy, .rst_voted);

endmodule
