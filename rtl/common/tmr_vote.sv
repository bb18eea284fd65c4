// Bitwise two-of-three voter with a disagreement flag.
module tmr_vote #(parameter int WIDTH = 1) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] q,
  output logic             mismatch
);

  assign q        = (a & b) | (b & c) | (a & c);
  assign mismatch = (a != b) || (b != c);

endmodule
