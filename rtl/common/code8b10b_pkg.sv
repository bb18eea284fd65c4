// 8b/10b tables and encode step, with code bit 0 (a) sent first.
package code8b10b_pkg;

  // 5b/6b code for RD negative, written abcdei from the left
  function automatic logic [5:0] six_negative(logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b data code for RD negative, written fghj from the left
  function automatic logic [3:0] four_negative(logic [2:0] y, logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // 3b/4b code after K28 for RD negative
  function automatic logic [3:0] four_k28_negative(logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic logic is_control(logic [7:0] data);
    return data[4:0] == 5'd28
        || data == 8'hF7 || data == 8'hFB || data == 8'hFD || data == 8'hFE;
  endfunction

  // Returns {running disparity after the symbol, code[9:0]}. A K request outside
  // the twelve control codes is sent as the data code of the same byte.
  function automatic logic [10:0] encode(logic [7:0] data, logic k, logic rd);
    logic [4:0] x = data[4:0];
    logic [2:0] y = data[7:5];
    logic       control = k && is_control(data);
    logic       k28 = control && x == 5'd28;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_six;
    logic       rd_end;
    logic       alternate;
    logic [9:0] code;

    six = k28 ? 6'b001111 : six_negative(x);
    if (rd && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
    rd_six = ($countones(six) == 3) ? rd : ($countones(six) > 3);

    alternate = control
             || (!rd_six && (x == 5'd17 || x == 5'd18 || x == 5'd20))
             || (rd_six && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    if (k28) begin
      four = four_k28_negative(y);
      if (rd_six) four = ~four;
    end else begin
      four = four_negative(y, alternate);
      if (rd_six && ($countones(four) != 2 || four == 4'b1100)) four = ~four;
    end
    rd_end = ($countones(four) == 2) ? rd_six : ($countones(four) > 2);

    for (int i = 0; i < 6; i++) code[i] = six[5-i];
    for (int i = 0; i < 4; i++) code[6+i] = four[3-i];
    return {rd_end, code};
  endfunction

  // DECODER TABLES
  // Sub-block views indexed by the received bits. The decoder holds them as
  // constants, so each flag is a function of six or four inputs only.
  typedef struct packed {
    logic [4:0] x;                   // decoded EDCBA, also for codes outside the set
    logic       k28;                 // 001111 or 110000
    logic       from_negative;       // sent from RD negative
    logic       from_positive;
    logic       heavy;               // RD positive after the sub-block
    logic       light;               // RD negative after the sub-block
    logic       alternate_negative;  // x = 17, 18, 20 take A7 after RD negative
    logic       alternate_positive;  // x = 11, 13, 14 take A7 after RD positive
    logic       control_alternate;   // x = 23, 27, 29, 30 end K23.7 to K30.7
    logic [2:0] ones;
  } six_view_t;

  typedef struct packed {
    logic       data_negative;       // D.x.0 to D.x.6 after RD negative
    logic       data_positive;
    logic       primary_negative;    // 1110
    logic       primary_positive;    // 0001
    logic       alternate_negative;  // 0111
    logic       alternate_positive;  // 1000
    logic       k28_negative;        // K28.y after RD negative
    logic       k28_positive;
    logic       heavy;
    logic       light;
    logic [2:0] ones;
  } four_view_t;

  function automatic logic [5:0] six_positive(logic [4:0] x);
    logic [5:0] six = six_negative(x);
    return ($countones(six) != 3 || six == 6'b111000) ? ~six : six;
  endfunction

  function automatic six_view_t six_view(logic [5:0] six);
    six_view_t view = '0;
    logic [5:0] negative;
    for (int v = 0; v < 32; v++) begin
      negative = six_negative(5'(v));
      if (six == negative || (six == ~negative && ($countones(negative) != 3 || v == 7))) view.x = 5'(v);
      if (six == negative) view.from_negative = 1'b1;
      if (six == six_positive(5'(v))) view.from_positive = 1'b1;
    end
    view.k28 = (six == 6'b001111 || six == 6'b110000);
    if (view.k28) view.x = 5'd28;
    if (six == 6'b001111) view.from_negative = 1'b1;
    if (six == 6'b110000) view.from_positive = 1'b1;
    view.ones               = 3'($countones(six));
    view.heavy              = view.ones > 3'd3;
    view.light              = view.ones < 3'd3;
    view.alternate_negative = view.x == 5'd17 || view.x == 5'd18 || view.x == 5'd20;
    view.alternate_positive = view.x == 5'd11 || view.x == 5'd13 || view.x == 5'd14;
    view.control_alternate  = view.x == 5'd23 || view.x == 5'd27 || view.x == 5'd29 || view.x == 5'd30;
    return view;
  endfunction

  function automatic four_view_t four_view(logic [3:0] four);
    four_view_t view = '0;
    logic [3:0] negative;
    for (int y = 0; y < 7; y++) begin
      negative = four_negative(3'(y), 1'b0);
      if (four == negative) view.data_negative = 1'b1;
      if (four == (($countones(negative) != 2 || negative == 4'b1100) ? ~negative : negative))
        view.data_positive = 1'b1;
    end
    for (int y = 0; y < 8; y++) begin
      if (four == four_k28_negative(3'(y))) view.k28_negative = 1'b1;
      if (four == ~four_k28_negative(3'(y))) view.k28_positive = 1'b1;
    end
    view.primary_negative   = four == 4'b1110;
    view.primary_positive   = four == 4'b0001;
    view.alternate_negative = four == 4'b0111;
    view.alternate_positive = four == 4'b1000;
    view.ones               = 3'($countones(four));
    view.heavy              = view.ones > 3'd2;
    view.light              = view.ones < 3'd2;
    return view;
  endfunction

  // HGF from the 4b sub-block, with the K28 column chosen by bit i of the 6b sub-block
  function automatic logic [2:0] four_decode(logic k28, logic six_i, logic [3:0] four);
    logic [2:0] y = '0;
    logic [3:0] negative;
    logic [3:0] alternate;
    for (int v = 0; v < 8; v++) begin
      if (k28) begin
        negative = four_k28_negative(3'(v));
        if (four == (six_i ? ~negative : negative)) y = 3'(v);
      end else begin
        negative  = four_negative(3'(v), 1'b0);
        alternate = four_negative(3'(v), 1'b1);
        if (four == negative || four == alternate
            || (four == ~negative && ($countones(negative) != 2 || v == 3))
            || (four == ~alternate && v == 7)) y = 3'(v);
      end
    end
    return y;
  endfunction

  function automatic six_view_t [63:0] six_table();
    six_view_t [63:0] table_out;
    for (int i = 0; i < 64; i++) table_out[i] = six_view(6'(i));
    return table_out;
  endfunction

  function automatic four_view_t [15:0] four_table();
    four_view_t [15:0] table_out;
    for (int i = 0; i < 16; i++) table_out[i] = four_view(4'(i));
    return table_out;
  endfunction

  function automatic logic [63:0][2:0] y_table();
    logic [63:0][2:0] table_out;
    for (int i = 0; i < 64; i++) table_out[i] = four_decode(i[5], i[4], 4'(i));
    return table_out;
  endfunction

endpackage
