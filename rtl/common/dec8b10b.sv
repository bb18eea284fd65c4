// 8b/10b decoder flagging code and running-disparity errors, one symbol per clock.
module dec8b10b (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  input  logic [9:0] in_code,      // bit 0 (a) was received first
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_k,
  output logic       out_code_err, // no disparity can produce this code
  output logic       out_disp_err  // valid code, but only from the other disparity
);

  import code8b10b_pkg::*;

  localparam six_view_t  [63:0]      SIX_TABLE  = six_table();
  localparam four_view_t [15:0]      FOUR_TABLE = four_table();
  localparam logic       [63:0][2:0] Y_TABLE    = y_table();

  logic [5:0] six;
  logic [3:0] four;
  six_view_t  six_info;
  four_view_t four_info;
  logic [2:0] y;
  logic       control;
  logic       six_rd_negative;         // RD after the 6b sub-block, sent from RD negative
  logic       six_rd_positive;
  logic       four_ok_after_negative;  // 4b data sub-block legal after RD negative
  logic       four_ok_after_positive;
  logic       four_ok_negative;        // 4b sub-block legal in each column
  logic       four_ok_positive;
  logic       match_negative;
  logic       match_positive;

  logic       valid_1;
  logic [7:0] candidate_1;
  logic       control_1;
  logic       match_negative_1;
  logic       match_positive_1;
  logic       rd_negative_1;
  logic       rd_positive_1;
  logic       heavy_1;
  logic       light_1;
  logic       rd;

  // SUB-BLOCK LOOKUP
  // A code is legal from one disparity exactly when its 6b sub-block is legal from
  // it and its 4b sub-block is legal after the 6b sub-block, with the A7 and K
  // columns chosen by the 5b value. This accepts the encoder's output set.
  always_comb begin
    for (int i = 0; i < 6; i++) six[5-i] = in_code[i];
    for (int i = 0; i < 4; i++) four[3-i] = in_code[6+i];

    six_info  = SIX_TABLE[six];
    four_info = FOUR_TABLE[four];
    y         = Y_TABLE[{six_info.k28, in_code[5], four}];

    control = six_info.k28
           || ((four_info.alternate_negative || four_info.alternate_positive) && six_info.control_alternate);

    six_rd_negative = six_info.heavy;
    six_rd_positive = !six_info.light;

    four_ok_after_negative = four_info.data_negative
        || (four_info.primary_negative && !six_info.alternate_negative)
        || (four_info.alternate_negative && (six_info.alternate_negative || six_info.control_alternate));
    four_ok_after_positive = four_info.data_positive
        || (four_info.primary_positive && !six_info.alternate_positive)
        || (four_info.alternate_positive && (six_info.alternate_positive || six_info.control_alternate));

    four_ok_negative = six_info.k28 ? (six_rd_negative ? four_info.k28_positive : four_info.k28_negative)
                     : (six_rd_negative ? four_ok_after_positive : four_ok_after_negative);
    four_ok_positive = six_info.k28 ? (six_rd_positive ? four_info.k28_positive : four_info.k28_negative)
                     : (six_rd_positive ? four_ok_after_positive : four_ok_after_negative);

    match_negative = six_info.from_negative && four_ok_negative;
    match_positive = six_info.from_positive && four_ok_positive;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end

  always_ff @(posedge clk) begin
    candidate_1      <= {y, six_info.x};
    control_1        <= control;
    match_negative_1 <= match_negative;
    match_positive_1 <= match_positive;
    rd_negative_1    <= four_info.heavy || (six_rd_negative && !four_info.light);
    rd_positive_1    <= four_info.heavy || (six_rd_positive && !four_info.light);
    heavy_1          <= 4'(six_info.ones) + 4'(four_info.ones) > 4'd5;
    light_1          <= 4'(six_info.ones) + 4'(four_info.ones) < 4'd5;
  end

  // DISPARITY CHECK
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd           <= 1'b0;
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_k        <= 1'b0;
      out_code_err <= 1'b0;
      out_disp_err <= 1'b0;
    end else begin
      out_valid <= valid_1;
      if (valid_1) begin
        out_data     <= candidate_1;
        out_k        <= control_1;
        out_code_err <= !match_negative_1 && !match_positive_1;
        out_disp_err <= (rd ? !match_positive_1 : !match_negative_1)
                     && (match_negative_1 || match_positive_1);
        if (rd ? match_positive_1 : match_negative_1) rd <= rd ? rd_positive_1 : rd_negative_1;
        else if (match_negative_1 || match_positive_1) rd <= match_negative_1 ? rd_negative_1 : rd_positive_1;
        else if (heavy_1) rd <= 1'b1;
        else if (light_1) rd <= 1'b0;
      end
    end

endmodule
