// One copy of a triplicated state register.
module host_tmr_copy #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or posedge rst)
    if (rst) q <= RESET_VALUE;
    else q <= d;

endmodule
