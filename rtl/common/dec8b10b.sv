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

  logic [5:0]  six;
  logic [3:0]  four;
  logic [4:0]  x;
  logic [2:0]  y;
  logic        k28;
  logic        control;
  logic [7:0]  candidate;
  logic [10:0] from_negative;
  logic [10:0] from_positive;
  logic        heavy;
  logic        light;
  logic [5:0]  negative_six;
  logic [3:0]  negative_four;
  logic [3:0]  alternate_four;

  logic        valid_1;
  logic [7:0]  candidate_1;
  logic        control_1;
  logic        match_negative_1;
  logic        match_positive_1;
  logic        rd_negative_1;
  logic        rd_positive_1;
  logic        heavy_1;
  logic        light_1;
  logic        rd;

  // SUB-BLOCK INVERSE
  // The candidate byte is re-encoded from both disparities and compared with the
  // received code, so exactly the encoder's output set is accepted.
  always_comb begin
    for (int i = 0; i < 6; i++) six[5-i] = in_code[i];
    for (int i = 0; i < 4; i++) four[3-i] = in_code[6+i];

    negative_six   = '0;
    negative_four  = '0;
    alternate_four = '0;

    x = 5'd0;
    for (int v = 0; v < 32; v++) begin
      negative_six = code8b10b_pkg::six_negative(5'(v));
      if (six == negative_six
          || (six == ~negative_six && ($countones(negative_six) != 3 || v == 7))) x = 5'(v);
    end
    k28 = (six == 6'b001111 || six == 6'b110000);
    if (k28) x = 5'd28;

    y = 3'd0;
    for (int v = 0; v < 8; v++) begin
      if (k28) begin
        // After 001111 the disparity is positive, so the complemented column applies
        negative_four = code8b10b_pkg::four_k28_negative(3'(v));
        if (four == (six[0] ? ~negative_four : negative_four)) y = 3'(v);
      end else begin
        negative_four = code8b10b_pkg::four_negative(3'(v), 1'b0);
        alternate_four = code8b10b_pkg::four_negative(3'(v), 1'b1);
        if (four == negative_four || four == alternate_four
            || (four == ~negative_four && ($countones(negative_four) != 2 || v == 3))
            || (four == ~alternate_four && v == 7)) y = 3'(v);
      end
    end

    candidate = {y, x};
    control = k28 || ((four == 4'b0111 || four == 4'b1000)
                      && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

    from_negative = code8b10b_pkg::encode(candidate, control, 1'b0);
    from_positive = code8b10b_pkg::encode(candidate, control, 1'b1);

    heavy = $countones(in_code) > 5;
    light = $countones(in_code) < 5;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end

  always_ff @(posedge clk) begin
    candidate_1      <= candidate;
    control_1        <= control;
    match_negative_1 <= from_negative[9:0] == in_code;
    match_positive_1 <= from_positive[9:0] == in_code;
    rd_negative_1    <= from_negative[10];
    rd_positive_1    <= from_positive[10];
    heavy_1          <= heavy;
    light_1          <= light;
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
