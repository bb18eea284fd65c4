// Two-flop synchronizer for level signals.
module sync_bit #(
  parameter int              WIDTH       = 1,
  parameter logic [63:0]     RESET_VALUE = '0   // low WIDTH bits used
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE[WIDTH-1:0];
      q    <= RESET_VALUE[WIDTH-1:0];
    end else begin
      meta <= d;
      q    <= meta;
    end

endmodule
