// Triplicated state register with a bitwise vote and a disagreement flag.
module host_tmr #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic [2:0]       rst,        // one reset branch per copy
  input  logic [WIDTH-1:0] d,          // next state, written to all three copies
  output logic [WIDTH-1:0] q,          // voted state
  output logic             mismatch
);

  logic [WIDTH-1:0] copy [3];

  // COPIES
  // Kept as separate instances, so synthesis cannot merge equal registers
  (* keep_hierarchy *) (* keep *)
  host_tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy0 (.clk, .rst(rst[0]), .d, .q(copy[0]));
  (* keep_hierarchy *) (* keep *)
  host_tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy1 (.clk, .rst(rst[1]), .d, .q(copy[1]));
  (* keep_hierarchy *) (* keep *)
  host_tmr_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy2 (.clk, .rst(rst[2]), .d, .q(copy[2]));

  // VOTE
  tmr_vote #(.WIDTH(WIDTH)) u_vote (.a(copy[0]), .b(copy[1]), .c(copy[2]), .q, .mismatch);

`ifndef SYNTHESIS
  // UPSET INJECTION
  task automatic flip_bit(input int which, input int index);
    case (which)
      0: u_copy0.q[index] <= ~u_copy0.q[index];
      1: u_copy1.q[index] <= ~u_copy1.q[index];
      default: u_copy2.q[index] <= ~u_copy2.q[index];
    endcase
  endtask
`endif

endmodule
