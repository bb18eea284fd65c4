// Segment table of 1/x on [1, 2), written by model/tools/fixed_tables.cpp.
module lane_recip_table (
  input  logic [5:0] index,
  output logic [16:0] base,   // LSB 2^-17
  output logic [15:0] slope   // drop over the segment, LSB 2^-21
);

  always_comb begin
    case (index)
      6'd0: begin base = 17'd131068; slope = 16'd32264; end
      6'd1: begin base = 17'd129052; slope = 16'd31286; end
      6'd2: begin base = 17'd127097; slope = 16'd30352; end
      6'd3: begin base = 17'd125200; slope = 16'd29460; end
      6'd4: begin base = 17'd123359; slope = 16'd28606; end
      6'd5: begin base = 17'd121571; slope = 16'd27788; end
      6'd6: begin base = 17'd119834; slope = 16'd27006; end
      6'd7: begin base = 17'd118147; slope = 16'd26255; end
      6'd8: begin base = 17'd116506; slope = 16'd25536; end
      6'd9: begin base = 17'd114910; slope = 16'd24846; end
      6'd10: begin base = 17'd113357; slope = 16'd24183; end
      6'd11: begin base = 17'd111846; slope = 16'd23547; end
      6'd12: begin base = 17'd110374; slope = 16'd22935; end
      6'd13: begin base = 17'd108941; slope = 16'd22347; end
      6'd14: begin base = 17'd107544; slope = 16'd21782; end
      6'd15: begin base = 17'd106183; slope = 16'd21237; end
      6'd16: begin base = 17'd104856; slope = 16'd20713; end
      6'd17: begin base = 17'd103561; slope = 16'd20207; end
      6'd18: begin base = 17'd102298; slope = 16'd19721; end
      6'd19: begin base = 17'd101066; slope = 16'd19251; end
      6'd20: begin base = 17'd99863; slope = 16'd18798; end
      6'd21: begin base = 17'd98688; slope = 16'd18361; end
      6'd22: begin base = 17'd97540; slope = 16'd17939; end
      6'd23: begin base = 17'd96419; slope = 16'd17531; end
      6'd24: begin base = 17'd95324; slope = 16'd17137; end
      6'd25: begin base = 17'd94253; slope = 16'd16756; end
      6'd26: begin base = 17'd93205; slope = 16'd16388; end
      6'd27: begin base = 17'd92181; slope = 16'd16032; end
      6'd28: begin base = 17'd91179; slope = 16'd15687; end
      6'd29: begin base = 17'd90199; slope = 16'd15353; end
      6'd30: begin base = 17'd89239; slope = 16'd15030; end
      6'd31: begin base = 17'd88300; slope = 16'd14717; end
      6'd32: begin base = 17'd87380; slope = 16'd14413; end
      6'd33: begin base = 17'd86479; slope = 16'd14119; end
      6'd34: begin base = 17'd85597; slope = 16'd13834; end
      6'd35: begin base = 17'd84732; slope = 16'd13557; end
      6'd36: begin base = 17'd83885; slope = 16'd13289; end
      6'd37: begin base = 17'd83055; slope = 16'd13028; end
      6'd38: begin base = 17'd82240; slope = 16'd12775; end
      6'd39: begin base = 17'd81442; slope = 16'd12530; end
      6'd40: begin base = 17'd80659; slope = 16'd12291; end
      6'd41: begin base = 17'd79891; slope = 16'd12059; end
      6'd42: begin base = 17'd79137; slope = 16'd11834; end
      6'd43: begin base = 17'd78397; slope = 16'd11615; end
      6'd44: begin base = 17'd77671; slope = 16'd11401; end
      6'd45: begin base = 17'd76959; slope = 16'd11194; end
      6'd46: begin base = 17'd76259; slope = 16'd10992; end
      6'd47: begin base = 17'd75572; slope = 16'd10796; end
      6'd48: begin base = 17'd74898; slope = 16'd10605; end
      6'd49: begin base = 17'd74235; slope = 16'd10419; end
      6'd50: begin base = 17'd73584; slope = 16'd10238; end
      6'd51: begin base = 17'd72944; slope = 16'd10061; end
      6'd52: begin base = 17'd72315; slope = 16'd9889; end
      6'd53: begin base = 17'd71697; slope = 16'd9722; end
      6'd54: begin base = 17'd71089; slope = 16'd9558; end
      6'd55: begin base = 17'd70492; slope = 16'd9399; end
      6'd56: begin base = 17'd69904; slope = 16'd9244; end
      6'd57: begin base = 17'd69327; slope = 16'd9092; end
      6'd58: begin base = 17'd68759; slope = 16'd8944; end
      6'd59: begin base = 17'd68200; slope = 16'd8800; end
      6'd60: begin base = 17'd67650; slope = 16'd8659; end
      6'd61: begin base = 17'd67108; slope = 16'd8522; end
      6'd62: begin base = 17'd66576; slope = 16'd8388; end
      6'd63: begin base = 17'd66052; slope = 16'd8257; end
      default: begin base = '0; slope = '0; end
    endcase
  end

endmodule
