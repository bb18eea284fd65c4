// Triplicated reset synchronizer with one reset branch per copy and a voted branch.
module tmr_reset_sync #(parameter int STAGES = 2) (
  input  logic       clk,
  input  logic [2:0] rst_in,     // one asynchronous source per copy, tie together if shared
  output logic [2:0] rst_copy,   // branch for triplicated copy 0, 1, 2
  output logic       rst_voted   // branch for untriplicated logic
);

  // COPIES
  // Each copy stays its own instance so that synthesis cannot merge the three
  // chains into one, which would let a single upset reset all three copies.
  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy0 (.clk(clk), .rst_in(rst_in[0]), .rst_out(rst_copy[0]));
  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy1 (.clk(clk), .rst_in(rst_in[1]), .rst_out(rst_copy[1]));
  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy2 (.clk(clk), .rst_in(rst_in[2]), .rst_out(rst_copy[2]));

  // VOTED BRANCH
  // The three chains release on the same edge and the majority is monotone, so the
  // voted reset has no glitch on release and ignores one upset chain.
  logic unused_mismatch;

  tmr_vote #(.WIDTH(1)) u_vote (
    .a        (rst_copy[0]),
    .b        (rst_copy[1]),
    .c        (rst_copy[2]),
    .q        (rst_voted),
    .mismatch (unused_mismatch)
  );

endmodule
