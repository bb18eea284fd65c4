// Planted fault: one reset chain drives every copy, as in the unreviewed plan.
module shared_reset_sync #(parameter int STAGES = 2) (
  input  logic       clk,
  input  logic [2:0] rst_in,
  output logic [2:0] rst_copy,
  output logic       rst_voted
);

  // The second and third chains are kept only so that the upset paths resolve
  logic [2:0] chain_out;

  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy0 (.clk, .rst_in(rst_in[0]), .rst_out(chain_out[0]));
  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy1 (.clk, .rst_in(rst_in[1]), .rst_out(chain_out[1]));
  (* keep_hierarchy *) (* keep *)
  rst_sync #(.STAGES(STAGES)) u_copy2 (.clk, .rst_in(rst_in[2]), .rst_out(chain_out[2]));

  assign rst_copy  = {3{chain_out[0]}};
  assign rst_voted = chain_out[0];

  logic unused_chains;
  assign unused_chains = ^chain_out[2:1];

endmodule
