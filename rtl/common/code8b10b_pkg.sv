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

endpackage
