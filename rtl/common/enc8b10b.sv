// 8b/10b encoder with running disparity, one symbol per clock.
module enc8b10b (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_k,
  output logic       out_valid,
  output logic [9:0] out_code    // bit 0 (a) is sent first
);

  logic        rd;
  logic [10:0] from_negative;
  logic [10:0] from_positive;

  // Both disparities are encoded ahead so that only the select sits in the RD loop
  assign from_negative = code8b10b_pkg::encode(in_data, in_k, 1'b0);
  assign from_positive = code8b10b_pkg::encode(in_data, in_k, 1'b1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd        <= 1'b0;
      out_valid <= 1'b0;
      out_code  <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        {rd, out_code} <= rd ? from_positive : from_negative;
      end
    end

endmodule
