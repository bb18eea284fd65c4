// Two-flop synchronizer for a Gray-coded pointer, with its binary value.
module sync_gray #(parameter int WIDTH = 4) (
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out,
  output logic [WIDTH-1:0] binary_out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      meta     <= '0;
      gray_out <= '0;
    end else begin
      meta     <= gray_in;
      gray_out <= meta;
    end

  always_comb begin
    binary_out[WIDTH-1] = gray_out[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) binary_out[i] = binary_out[i+1] ^ gray_out[i];
  end

endmodule
