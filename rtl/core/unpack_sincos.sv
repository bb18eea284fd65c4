// Sine and cosine of the first octant, written by model/tools/restable_tables.cpp.
module unpack_sincos (
  input  logic [8:0]         index,
  output logic [15:0]        sin_base,        // LSB 2^-16
  output logic [16:0]        cos_base,        // LSB 2^-16
  output logic signed [11:0] sin_delta,       // rise over 16 bins
  output logic signed [11:0] cos_delta,
  output logic [2:0]         sin_correction,
  output logic [2:0]         cos_correction
);

  // Kept in LUTs, because a block RAM here would have neither ECC nor a scrubber
  always_comb begin
    (* rom_style = "logic" *)
    case (index[8:4])
      5'd0: begin sin_base = 16'd50; cos_base = 17'd65536; sin_delta = 12'sd1608; cos_delta = -12'sd20; end
      5'd1: begin sin_base = 16'd1659; cos_base = 17'd65515; sin_delta = 12'sd1607; cos_delta = -12'sd58; end
      5'd2: begin sin_base = 16'd3266; cos_base = 17'd65455; sin_delta = 12'sd1605; cos_delta = -12'sd100; end
      5'd3: begin sin_base = 16'd4871; cos_base = 17'd65355; sin_delta = 12'sd1603; cos_delta = -12'sd139; end
      5'd4: begin sin_base = 16'd6474; cos_base = 17'd65215; sin_delta = 12'sd1598; cos_delta = -12'sd177; end
      5'd5: begin sin_base = 16'd8072; cos_base = 17'd65037; sin_delta = 12'sd1594; cos_delta = -12'sd217; end
      5'd6: begin sin_base = 16'd9666; cos_base = 17'd64819; sin_delta = 12'sd1588; cos_delta = -12'sd256; end
      5'd7: begin sin_base = 16'd11254; cos_base = 17'd64563; sin_delta = 12'sd1581; cos_delta = -12'sd294; end
      5'd8: begin sin_base = 16'd12835; cos_base = 17'd64267; sin_delta = 12'sd1574; cos_delta = -12'sd332; end
      5'd9: begin sin_base = 16'd14408; cos_base = 17'd63933; sin_delta = 12'sd1564; cos_delta = -12'sd373; end
      5'd10: begin sin_base = 16'd15973; cos_base = 17'd63560; sin_delta = 12'sd1556; cos_delta = -12'sd411; end
      5'd11: begin sin_base = 16'd17528; cos_base = 17'd63149; sin_delta = 12'sd1544; cos_delta = -12'sd448; end
      5'd12: begin sin_base = 16'd19072; cos_base = 17'd62699; sin_delta = 12'sd1533; cos_delta = -12'sd486; end
      5'd13: begin sin_base = 16'd20605; cos_base = 17'd62212; sin_delta = 12'sd1520; cos_delta = -12'sd523; end
      5'd14: begin sin_base = 16'd22126; cos_base = 17'd61688; sin_delta = 12'sd1507; cos_delta = -12'sd560; end
      5'd15: begin sin_base = 16'd23633; cos_base = 17'd61127; sin_delta = 12'sd1494; cos_delta = -12'sd598; end
      5'd16: begin sin_base = 16'd25126; cos_base = 17'd60528; sin_delta = 12'sd1478; cos_delta = -12'sd633; end
      5'd17: begin sin_base = 16'd26604; cos_base = 17'd59893; sin_delta = 12'sd1462; cos_delta = -12'sd669; end
      5'd18: begin sin_base = 16'd28066; cos_base = 17'd59222; sin_delta = 12'sd1446; cos_delta = -12'sd706; end
      5'd19: begin sin_base = 16'd29511; cos_base = 17'd58516; sin_delta = 12'sd1428; cos_delta = -12'sd741; end
      5'd20: begin sin_base = 16'd30938; cos_base = 17'd57774; sin_delta = 12'sd1408; cos_delta = -12'sd776; end
      5'd21: begin sin_base = 16'd32346; cos_base = 17'd56997; sin_delta = 12'sd1390; cos_delta = -12'sd809; end
      5'd22: begin sin_base = 16'd33735; cos_base = 17'd56186; sin_delta = 12'sd1370; cos_delta = -12'sd843; end
      5'd23: begin sin_base = 16'd35104; cos_base = 17'd55341; sin_delta = 12'sd1348; cos_delta = -12'sd876; end
      5'd24: begin sin_base = 16'd36452; cos_base = 17'd54463; sin_delta = 12'sd1325; cos_delta = -12'sd909; end
      5'd25: begin sin_base = 16'd37777; cos_base = 17'd53552; sin_delta = 12'sd1304; cos_delta = -12'sd941; end
      5'd26: begin sin_base = 16'd39080; cos_base = 17'd52609; sin_delta = 12'sd1280; cos_delta = -12'sd974; end
      5'd27: begin sin_base = 16'd40359; cos_base = 17'd51634; sin_delta = 12'sd1255; cos_delta = -12'sd1005; end
      5'd28: begin sin_base = 16'd41614; cos_base = 17'd50628; sin_delta = 12'sd1230; cos_delta = -12'sd1036; end
      5'd29: begin sin_base = 16'd42844; cos_base = 17'd49592; sin_delta = 12'sd1206; cos_delta = -12'sd1065; end
      5'd30: begin sin_base = 16'd44049; cos_base = 17'd48525; sin_delta = 12'sd1178; cos_delta = -12'sd1096; end
      5'd31: begin sin_base = 16'd45226; cos_base = 17'd47430; sin_delta = 12'sd1151; cos_delta = -12'sd1125; end
      default: begin sin_base = '0; cos_base = '0; sin_delta = '0; cos_delta = '0; end
    endcase
  end

  always_comb begin
    (* rom_style = "logic" *)
    case (index)
      9'd0: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd1: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd2: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd3: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd4: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd5: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd6: begin sin_correction = 3'd0; cos_correction = 3'd5; end
      9'd7: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd8: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd9: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd10: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd11: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd12: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd13: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd14: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd15: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd16: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd17: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd18: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd19: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd20: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd21: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd22: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd23: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd24: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd25: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd26: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd27: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd28: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd29: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd30: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd31: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd32: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd33: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd34: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd35: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd36: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd37: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd38: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd39: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd40: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd41: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd42: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd43: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd44: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd45: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd46: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd47: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd48: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd49: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd50: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd51: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd52: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd53: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd54: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd55: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd56: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd57: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd58: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd59: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd60: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd61: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd62: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd63: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd64: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd65: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd66: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd67: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd68: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd69: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd70: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd71: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd72: begin sin_correction = 3'd0; cos_correction = 3'd5; end
      9'd73: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd74: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd75: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd76: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd77: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd78: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd79: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd80: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd81: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd82: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd83: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd84: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd85: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd86: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd87: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd88: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd89: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd90: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd91: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd92: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd93: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd94: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd95: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd96: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd97: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd98: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd99: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd100: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd101: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd102: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd103: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd104: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd105: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd106: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd107: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd108: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd109: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd110: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd111: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd112: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd113: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd114: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd115: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd116: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd117: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd118: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd119: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd120: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd121: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd122: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd123: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd124: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd125: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd126: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd127: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd128: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd129: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd130: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd131: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd132: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd133: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd134: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd135: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd136: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd137: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd138: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd139: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd140: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd141: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd142: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd143: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd144: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd145: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd146: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd147: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd148: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd149: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd150: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd151: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd152: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd153: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd154: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd155: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd156: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd157: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd158: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd159: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd160: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd161: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd162: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd163: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd164: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd165: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd166: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd167: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd168: begin sin_correction = 3'd0; cos_correction = 3'd5; end
      9'd169: begin sin_correction = 3'd1; cos_correction = 3'd5; end
      9'd170: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd171: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd172: begin sin_correction = 3'd0; cos_correction = 3'd4; end
      9'd173: begin sin_correction = 3'd0; cos_correction = 3'd3; end
      9'd174: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd175: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd176: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd177: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd178: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd179: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd180: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd181: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd182: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd183: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd184: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd185: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd186: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd187: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd188: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd189: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd190: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd191: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd192: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd193: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd194: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd195: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd196: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd197: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd198: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd199: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd200: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd201: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd202: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd203: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd204: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd205: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd206: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd207: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd208: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd209: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd210: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd211: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd212: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd213: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd214: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd215: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd216: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd217: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd218: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd219: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd220: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd221: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd222: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd223: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd224: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd225: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd226: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd227: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd228: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd229: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd230: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd231: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd232: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd233: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd234: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd235: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd236: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd237: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd238: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd239: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd240: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd241: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd242: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd243: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd244: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd245: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd246: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd247: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd248: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd249: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd250: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd251: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd252: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd253: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd254: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd255: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd256: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd257: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd258: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd259: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd260: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd261: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd262: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd263: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd264: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd265: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd266: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd267: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd268: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd269: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd270: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd271: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd272: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd273: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd274: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd275: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd276: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd277: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd278: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd279: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd280: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd281: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd282: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd283: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd284: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd285: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd286: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd287: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd288: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd289: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd290: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd291: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd292: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd293: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd294: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd295: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd296: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd297: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd298: begin sin_correction = 3'd2; cos_correction = 3'd5; end
      9'd299: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd300: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd301: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd302: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd303: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd304: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd305: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd306: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd307: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd308: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd309: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd310: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd311: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd312: begin sin_correction = 3'd1; cos_correction = 3'd4; end
      9'd313: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd314: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd315: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd316: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd317: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd318: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd319: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd320: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd321: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd322: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd323: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd324: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd325: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd326: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd327: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd328: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd329: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd330: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd331: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd332: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd333: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd334: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd335: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd336: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd337: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd338: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd339: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd340: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd341: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd342: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd343: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd344: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd345: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd346: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd347: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd348: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd349: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd350: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd351: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd352: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd353: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd354: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd355: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd356: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd357: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd358: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd359: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd360: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd361: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd362: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd363: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd364: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd365: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd366: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd367: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd368: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd369: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd370: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd371: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd372: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd373: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd374: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd375: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd376: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd377: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd378: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd379: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd380: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd381: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd382: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd383: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd384: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd385: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd386: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd387: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd388: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd389: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd390: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd391: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd392: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd393: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd394: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd395: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd396: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd397: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd398: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd399: begin sin_correction = 3'd1; cos_correction = 3'd0; end
      9'd400: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd401: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd402: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd403: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd404: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd405: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd406: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd407: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd408: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd409: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd410: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd411: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd412: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd413: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd414: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd415: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd416: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd417: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd418: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd419: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd420: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd421: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd422: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd423: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd424: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd425: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd426: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd427: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd428: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd429: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd430: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd431: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      9'd432: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd433: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd434: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd435: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd436: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd437: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd438: begin sin_correction = 3'd4; cos_correction = 3'd3; end
      9'd439: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd440: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd441: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd442: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd443: begin sin_correction = 3'd4; cos_correction = 3'd3; end
      9'd444: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd445: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd446: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd447: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd448: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd449: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd450: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd451: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd452: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd453: begin sin_correction = 3'd4; cos_correction = 3'd3; end
      9'd454: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd455: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd456: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd457: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd458: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd459: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd460: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd461: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd462: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd463: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd464: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd465: begin sin_correction = 3'd1; cos_correction = 3'd1; end
      9'd466: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd467: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd468: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd469: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd470: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd471: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd472: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd473: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd474: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd475: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd476: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd477: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd478: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd479: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd480: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd481: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd482: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd483: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd484: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd485: begin sin_correction = 3'd2; cos_correction = 3'd4; end
      9'd486: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd487: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd488: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd489: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd490: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd491: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd492: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd493: begin sin_correction = 3'd1; cos_correction = 3'd3; end
      9'd494: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd495: begin sin_correction = 3'd0; cos_correction = 3'd2; end
      9'd496: begin sin_correction = 3'd0; cos_correction = 3'd0; end
      9'd497: begin sin_correction = 3'd2; cos_correction = 3'd1; end
      9'd498: begin sin_correction = 3'd2; cos_correction = 3'd2; end
      9'd499: begin sin_correction = 3'd3; cos_correction = 3'd2; end
      9'd500: begin sin_correction = 3'd3; cos_correction = 3'd3; end
      9'd501: begin sin_correction = 3'd4; cos_correction = 3'd3; end
      9'd502: begin sin_correction = 3'd4; cos_correction = 3'd3; end
      9'd503: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd504: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd505: begin sin_correction = 3'd4; cos_correction = 3'd4; end
      9'd506: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd507: begin sin_correction = 3'd3; cos_correction = 3'd4; end
      9'd508: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd509: begin sin_correction = 3'd2; cos_correction = 3'd3; end
      9'd510: begin sin_correction = 3'd1; cos_correction = 3'd2; end
      9'd511: begin sin_correction = 3'd0; cos_correction = 3'd1; end
      default: begin sin_correction = '0; cos_correction = '0; end
    endcase
  end

endmodule
