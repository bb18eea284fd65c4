// Default resolution table, written by model/tools/restable_tables.cpp.
module restable_rom
  import restable_pkg::*;
(
  input  logic [5:0] bin,
  output res_v_t     v,
  output res_g_t     g
);

  // Kept in LUTs, because a block RAM here would have neither ECC nor a scrubber
  always_comb begin
    (* rom_style = "logic" *)
    case (bin)
      6'd0: begin
        v = {36'h52bac212f, 28'h532fd0c};
        g = {23'h6531d4, 23'h1580f3, 23'h134d78, 23'h67ce51, 23'h149934, 23'h662e8d};
      end
      6'd1: begin
        v = {36'h41d901c38, 28'h4b9310c};
        g = {23'h6831f4, 23'h146713, 23'h1135f8, 23'h68f411, 23'h1327f4, 23'h66592d};
      end
      6'd2: begin
        v = {36'h33d9417c2, 28'h440cd0c};
        g = {23'h6af674, 23'h134813, 23'h1e9919, 23'h6a1771, 23'h120134, 23'h6637ad};
      end
      6'd3: begin
        v = {36'h294081419, 28'h3d3010c};
        g = {23'h6d3134, 23'h125353, 23'h1b9099, 23'h6b04d1, 23'h114894, 23'h65b06d};
      end
      6'd4: begin
        v = {36'h214c4111c, 28'h36f3d0c};
        g = {23'h6ed4d4, 23'h11a533, 23'h196399, 23'h6b9d91, 23'h10fb54, 23'h64bb4d};
      end
      6'd5: begin
        v = {36'h6b4641cea, 28'h30b60ec};
        g = {23'h6ff034, 23'h115173, 23'h17fe59, 23'h6bca51, 23'h1116f4, 23'h63360d};
      end
      6'd6: begin
        v = {36'h5476c17b6, 28'h299b4ec};
        g = {23'h60acb5, 23'h1196d3, 23'h17a319, 23'h6b4371, 23'h11cb14, 23'h60c7ad};
      end
      6'd7: begin
        v = {36'h408dc1240, 28'h203fcec};
        g = {23'h6f3c74, 23'h12f553, 23'h197879, 23'h697f51, 23'h13d0b4, 23'h6e7e6c};
      end
      6'd8: begin
        v = {36'h5e90c2a60, 28'h76ad90c};
        g = {23'h64bfb4, 23'h186c53, 23'h118d78, 23'h676bf1, 23'h133294, 23'h651e2d};
      end
      6'd9: begin
        v = {36'h4a7202388, 28'h6a0010c};
        g = {23'h6797b4, 23'h174cd3, 23'h1f9119, 23'h687551, 23'h120174, 23'h6524cd};
      end
      6'd10: begin
        v = {36'h39dc01d6f, 28'h5d95d0c};
        g = {23'h6a3774, 23'h1629f3, 23'h1c56b9, 23'h697991, 23'h111754, 23'h64d48d};
      end
      6'd11: begin
        v = {36'h2d6401876, 28'h526050c};
        g = {23'h6c5114, 23'h1536b3, 23'h19cd99, 23'h6a4671, 23'h1094f4, 23'h6413cd};
      end
      6'd12: begin
        v = {36'h24190146f, 28'h484dd0c};
        g = {23'h6dd334, 23'h149413, 23'h180a59, 23'h6abc71, 23'h107af4, 23'h62d86d};
      end
      6'd13: begin
        v = {36'h7259c21c6, 28'h3e590ec};
        g = {23'h6ec2b4, 23'h145e33, 23'h1708d9, 23'h6abd51, 23'h10d0b4, 23'h60f5ad};
      end
      6'd14: begin
        v = {36'h5828c1ae0, 28'h33330ec};
        g = {23'h6edaf4, 23'h14e7d3, 23'h172499, 23'h69f451, 23'h11db14, 23'h6efdac};
      end
      6'd15: begin
        v = {36'h4191813ae, 28'h24e8cec};
        g = {23'h6cf8f4, 23'h16d793, 23'h19dbd9, 23'h67bfd1, 23'h149e54, 23'h6ca9cc};
      end
      6'd16: begin
        v = {36'h6b3141a3b, 28'h281d50d};
        g = {23'h646d94, 23'h1afcd3, 23'h104ad8, 23'h671571, 23'h123074, 23'h642ecd};
      end
      6'd17: begin
        v = {36'h5391c15c1, 28'h236410d};
        g = {23'h672714, 23'h19df33, 23'h1d7b59, 23'h6804d1, 23'h112a54, 23'h64130d};
      end
      6'd18: begin
        v = {36'h403302392, 28'h7b2e10c};
        g = {23'h69a994, 23'h18c0f3, 23'h1aa8f9, 23'h68eb91, 23'h106994, 23'h63956d};
      end
      6'd19: begin
        v = {36'h31ba01d23, 28'h6ab590c};
        g = {23'h6ba774, 23'h17d813, 23'h1877f9, 23'h699911, 23'h100d14, 23'h629c0d};
      end
      6'd20: begin
        v = {36'h2702c17f8, 28'h5c0850c};
        g = {23'h6d0c34, 23'h1749d3, 23'h16ff79, 23'h69ec51, 23'h1017d4, 23'h611a6d};
      end
      6'd21: begin
        v = {36'h79a7426e1, 28'h4daa4ec};
        g = {23'h6dd3f4, 23'h173b53, 23'h164659, 23'h69c0d1, 23'h109934, 23'h6f6c2c};
      end
      6'd22: begin
        v = {36'h5beec1e26, 28'h3dc9cec};
        g = {23'h6da394, 23'h1815b3, 23'h16bcd9, 23'h68b331, 23'h11e834, 23'h6da66c};
      end
      6'd23: begin
        v = {36'h429741520, 28'h29e28ec};
        g = {23'h6afc74, 23'h1aaa73, 23'h1a32f9, 23'h660731, 23'h1552d4, 23'h6adc6c};
      end
      6'd24: begin
        v = {36'h789c41fb8, 28'h3421d0d};
        g = {23'h642f94, 23'h1d4233, 23'h1eaed9, 23'h66c8f1, 23'h116db4, 23'h635aed};
      end
      6'd25: begin
        v = {36'h5d38c1a12, 28'h2d9090d};
        g = {23'h66d114, 23'h1c2bb3, 23'h1be439, 23'h67a031, 23'h108654, 23'h631e6d};
      end
      6'd26: begin
        v = {36'h46dec1516, 28'h273550d};
        g = {23'h693bf4, 23'h1b1813, 23'h195cd9, 23'h686b51, 23'h1fc675, 23'h62750d};
      end
      6'd27: begin
        v = {36'h364281111, 28'h218c10d};
        g = {23'h6b2294, 23'h1a4013, 23'h176c59, 23'h68fa91, 23'h1f44f5, 23'h61446d};
      end
      6'd28: begin
        v = {36'h2a0941bb5, 28'h722350c};
        g = {23'h6c6dd4, 23'h19ccd3, 23'h162b19, 23'h692b91, 23'h1f91b5, 23'h6fbe8c};
      end
      6'd29: begin
        v = {36'h204bc161e, 28'h5ea9d0c};
        g = {23'h6d1234, 23'h19ed33, 23'h15a899, 23'h68d331, 23'h106c14, 23'h6e6d8c};
      end
      6'd30: begin
        v = {36'h5fc942188, 28'h495ecec};
        g = {23'h6c9f94, 23'h1b2273, 23'h166619, 23'h677f11, 23'h11f334, 23'h6c5d0c};
      end
      6'd31: begin
        v = {36'h439f01698, 28'h2f2c8ec};
        g = {23'h693a94, 23'h1e6e73, 23'h1a8019, 23'h645531, 23'h15f294, 23'h69162c};
      end
      6'd32: begin
        v = {36'h21b4812d3, 28'h41b8d2d};
        g = {23'h63ff34, 23'h1f4893, 23'h1d3299, 23'h6684b1, 23'h10d594, 23'h629ded};
      end
      6'd33: begin
        v = {36'h6766c1eb7, 28'h3905d0d};
        g = {23'h668d74, 23'h1e3c93, 23'h1aa399, 23'h6745d1, 23'h100514, 23'h62428d};
      end
      6'd34: begin
        v = {36'h4dde8189e, 28'h30a310d};
        g = {23'h68e4b4, 23'h1d3813, 23'h1854b9, 23'h67f6f1, 23'h1ef0b5, 23'h616f4d};
      end
      6'd35: begin
        v = {36'h3afdc13b8, 28'h2933d0d};
        g = {23'h6ab794, 23'h1c7593, 23'h1694f9, 23'h686911, 23'h1e9975, 23'h6008cd};
      end
      6'd36: begin
        v = {36'h2d2cc0fd4, 28'h22a7d0d};
        g = {23'h6becb4, 23'h1c2233, 23'h157e19, 23'h687851, 23'h1f1135, 23'h6efe6c};
      end
      6'd37: begin
        v = {36'h223c018eb, 28'h7157d0c};
        g = {23'h6c71d4, 23'h1c7753, 23'h1525f9, 23'h67f351, 23'h1046d4, 23'h6d7d8c};
      end
      6'd38: begin
        v = {36'h63b802508, 28'h55f24ec};
        g = {23'h6bc2f4, 23'h1e1013, 23'h161c99, 23'h665731, 23'h11fc74, 23'h6b20cc};
      end
      6'd39: begin
        v = {36'h44a901814, 28'h34c74ec};
        g = {23'h67a9f4, 23'h1111f2, 23'h1ac4d9, 23'h62a9f1, 23'h1680b4, 23'h6756ac};
      end
      6'd40: begin
        v = {36'h257481604, 28'h50e212d};
        g = {23'h63d854, 23'h108cd2, 23'h1c0159, 23'h664771, 23'h105b54, 23'h61f46d};
      end
      6'd41: begin
        v = {36'h721b823b0, 28'h45c390d};
        g = {23'h6656b4, 23'h100d72, 23'h19a059, 23'h66f411, 23'h1f3915, 23'h617bcd};
      end
      6'd42: begin
        v = {36'h553301c61, 28'h3b1490d};
        g = {23'h689d94, 23'h1f2833, 23'h177d79, 23'h678cb1, 23'h1e42b5, 23'h60808d};
      end
      6'd43: begin
        v = {36'h3febc1688, 28'h31a4d0d};
        g = {23'h6a5fb4, 23'h1e7e93, 23'h15e3f9, 23'h67e2f1, 23'h1e0c95, 23'h6f730c};
      end
      6'd44: begin
        v = {36'h306d411e7, 28'h295ed0d};
        g = {23'h6b8194, 23'h1e4ed3, 23'h14ee59, 23'h67d171, 23'h1ea655, 23'h6e4b8c};
      end
      6'd45: begin
        v = {36'h243ac0deb, 28'h216d10d};
        g = {23'h6beaf4, 23'h1edd33, 23'h14b819, 23'h671fd1, 23'h102754, 23'h6c9aec};
      end
      6'd46: begin
        v = {36'h67bb028a4, 28'h63848ec};
        g = {23'h6b05b4, 23'h107052, 23'h15dd79, 23'h653af1, 23'h120474, 23'h69f0ec};
      end
      6'd47: begin
        v = {36'h45b4c1996, 28'h3ab24ec};
        g = {23'h6642b4, 23'h12e572, 23'h1b0259, 23'h610511, 23'h170054, 23'h659e0c};
      end
      6'd48: begin
        v = {36'h29670196e, 28'h619e12d};
        g = {23'h63b874, 23'h115eb2, 23'h1b06d9, 23'h661031, 23'h1fee35, 23'h615b6d};
      end
      6'd49: begin
        v = {36'h7d57828fe, 28'h53ca10d};
        g = {23'h662994, 23'h10e692, 23'h18ca99, 23'h66a9f1, 23'h1e8cb5, 23'h60c74d};
      end
      6'd50: begin
        v = {36'h5cdb8205f, 28'h4689d0d};
        g = {23'h686294, 23'h107752, 23'h16cab9, 23'h672b71, 23'h1db235, 23'h6fd2ec};
      end
      6'd51: begin
        v = {36'h450c41981, 28'h3adf10d};
        g = {23'h6a1614, 23'h103032, 23'h154fd9, 23'h6766f1, 23'h1d9695, 23'h6eecac};
      end
      6'd52: begin
        v = {36'h33cac1416, 28'h30add0d};
        g = {23'h6b2714, 23'h102b52, 23'h147519, 23'h673591, 23'h1e4c35, 23'h6da46c};
      end
      6'd53: begin
        v = {36'h264800f71, 28'h26ef90d};
        g = {23'h6b77d4, 23'h1090f2, 23'h145a39, 23'h6657d1, 23'h100c94, 23'h6bc4ac};
      end
      6'd54: begin
        v = {36'h6bd202c5d, 28'h72154ec};
        g = {23'h6a6154, 23'h11cab2, 23'h15a699, 23'h642991, 23'h120b54, 23'h68ccac};
      end
      6'd55: begin
        v = {36'h46c281b1d, 28'h40ee0ec};
        g = {23'h64fed4, 23'h14b1f2, 23'h1b39f9, 23'h6fb350, 23'h177334, 23'h63ebec};
      end
      6'd56: begin
        v = {36'h2d8c41d11, 28'h73ec52d};
        g = {23'h639db4, 23'h121cf2, 23'h1a3599, 23'h65de31, 23'h1f46b5, 23'h60d0cd};
      end
      6'd57: begin
        v = {36'h224681750, 28'h631912d};
        g = {23'h6603b4, 23'h11ac92, 23'h181719, 23'h666631, 23'h1dfc15, 23'h60228d};
      end
      6'd58: begin
        v = {36'h64d882499, 28'h5302d0d};
        g = {23'h6830d4, 23'h114832, 23'h1633f9, 23'h66d211, 23'h1d3835, 23'h6f6e6c};
      end
      6'd59: begin
        v = {36'h4a5f41ca1, 28'h44e2d0d};
        g = {23'h69d7b4, 23'h110f72, 23'h14d219, 23'h66f411, 23'h1d3295, 23'h6e702c};
      end
      6'd60: begin
        v = {36'h37450165e, 28'h389510d};
        g = {23'h6ad9b4, 23'h111eb2, 23'h140d79, 23'h66a391, 23'h1dff35, 23'h6d07ec};
      end
      6'd61: begin
        v = {36'h286381107, 28'h2cddd0d};
        g = {23'h6b1474, 23'h11a3d2, 23'h140959, 23'h659a71, 23'h1fead5, 23'h6af9ac};
      end
      6'd62: begin
        v = {36'h6ffd81819, 28'h20694ed};
        g = {23'h69d154, 23'h131812, 23'h157699, 23'h632271, 23'h121174, 23'h67b36c};
      end
      6'd63: begin
        v = {36'h47d281ca9, 28'h477a0ec};
        g = {23'h63d954, 23'h167792, 23'h1b6c39, 23'h6ee710, 23'h17db74, 23'h62404c};
      end
      default: begin v = '0; g = '0; end
    endcase
  end

endmodule
