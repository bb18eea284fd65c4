// Pulse crossing through a toggle and a two-flop synchronizer.
module sync_pulse (
  input  logic src_clk,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle and the stages are never reset, so a reset of either side alone cannot make an
  // edge for the other side. They start from their power-up values.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  (* async_reg = "true" *) logic [2:0] stage = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge src_clk)
    if (src_pulse) toggle <= ~toggle;

  always_ff @(posedge dst_clk) stage <= {stage[1:0], toggle};

  assign dst_pulse = (stage[2] ^ stage[1]) && !dst_rst;

endmodule
