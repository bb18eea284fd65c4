// Arithmetic of the lane OPEN state from the beam-spot registers.
package open_state_pkg;

  // Covariance part of the OPEN state, the rest is zero or a plain scaling of the position.
  typedef struct packed {
    logic signed [17:0] cxx;
    logic signed [17:0] cyy;
    logic signed [17:0] czz;
    logic [4:0]         scale_t;
    logic [4:0]         scale_z;
  } open_cov_t;

  function automatic logic [4:0] msb_index(logic [31:0] value);
    logic [4:0] index;
    index = '0;
    for (int i = 1; i < 32; i++)
      if (value[i]) index = 5'(i);
    return index;
  endfunction

  // Scale of the transverse pair, floor((msb - 1) / 2) clamped at zero
  function automatic logic [4:0] transverse_scale(logic [31:0] sxx, logic [31:0] syy);
    logic [4:0] msb_x, msb_y, msb;
    msb_x = msb_index(sxx);
    msb_y = msb_index(syy);
    msb   = msb_x > msb_y ? msb_x : msb_y;
    return msb == 5'd0 ? 5'd0 : 5'((msb - 5'd1) >> 1);
  endfunction

  // Scale of z, floor((msb + 7) / 2), zero for a zero width
  function automatic logic [4:0] longitudinal_scale(logic [31:0] szz);
    return szz == '0 ? 5'd0 : 5'((6'(msb_index(szz)) + 6'd7) >> 1);
  endfunction

  // Right shift by n - 16 with round half up, a left shift when n < 16, then saturation at
  // 2^17 - 1. The value goes in at 2^16 so one shifter serves both directions. The round bit is
  // taken from the shifter rather than added before it, so the adder is 17 bits and not 49.
  function automatic logic signed [17:0] scale_square(logic [31:0] square, logic [5:0] n);
    logic [48:0] shifted;
    logic        round;
    logic        above;
    shifted = {1'b0, square, 16'd0} >> n;
    round   = n > 6'd16 && n < 6'd49 && square[5'(n - 6'd17)];
    above   = shifted[48:17] != '0 || (shifted[16:0] == '1 && round);
    return above ? 18'sd131071 : 18'(shifted[16:0] + 17'(round));
  endfunction

  function automatic logic [5:0] transverse_shift(logic [4:0] scale);
    return 6'({scale, 1'b0}) + 6'd2;
  endfunction

  function automatic logic [5:0] longitudinal_shift(logic [4:0] scale);
    return 6'({scale, 1'b0}) - 6'd6;
  endfunction

  // Whole conversion in one step, for constants only
  function automatic open_cov_t open_cov_of(logic [15:0] sigma_x, logic [15:0] sigma_y,
                                            logic [15:0] sigma_z);
    logic [31:0] sxx, syy, szz;
    open_cov_t   cov;
    sxx = 32'(sigma_x) * 32'(sigma_x);
    syy = 32'(sigma_y) * 32'(sigma_y);
    szz = 32'(sigma_z) * 32'(sigma_z);
    cov.scale_t = transverse_scale(sxx, syy);
    cov.scale_z = longitudinal_scale(szz);
    cov.cxx = scale_square(sxx, transverse_shift(cov.scale_t));
    cov.cyy = scale_square(syy, transverse_shift(cov.scale_t));
    cov.czz = scale_square(szz, longitudinal_shift(cov.scale_z));
    return cov;
  endfunction

endpackage
