// Six-stage Kalman update datapath of one lane, two updates in flight on 26 shared multipliers.
module lane_math
  import lane_fmt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,       // synchronous, active high
  output logic [1:0]                phase,     // 0,1,2 repeating; issue only when phase == 0
  input  logic                      issue,
  input  lane_fmt_pkg::lane_state_t state_in,  // sampled in the issue cycle
  input  lane_fmt_pkg::lane_upd_t   upd_in,    // sampled in the issue cycle
  output logic                      done,      // asserted in cycle t+6 for an issue in cycle t
  output lane_fmt_pkg::lane_state_t state_out, // valid with done (unchanged state if rejected)
  output logic                      accepted,
  output logic [lane_fmt_pkg::CHI2_W-1:0] chi2_inc
);

  // ARITHMETIC HELPERS
  // Every shift that drops bits is floored to one bit above the result LSB and then rounded
  // half up by wrap18 or rnd18, so the carry chain is only 19 bits long whatever the source
  // width.
  typedef logic signed [47:0] wide_t;
  typedef logic signed [35:0] prod_t;
  typedef logic signed [17:0] op_t;
  typedef logic signed [43:0] cov_wide_t;

  localparam int NMUL = 26;

  // Rounded value overflows 18 bits, symmetric range
  function automatic logic over18(input wide_t floored);
    logic fits19;
    fits19 = (&floored[47:18]) || !(|floored[47:18]);
    return !fits19 || floored[18:0] == 19'h3ffff || floored[18:0] == 19'h40000;
  endfunction

  // Rounding without the saturation, for a value whose overflow refuses the update anyway.
  // A refused update leaves the state unchanged and reports the largest increment, so the
  // wrapped value never reaches an output.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic op_t wrap18(input wide_t floored);
    logic signed [18:0] sum;
    sum = floored[18:0] + 19'sd1;
    return op_t'(sum >>> 1);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Overflow of value >>> (first - 18) before its rounding, from a mask on the unshifted
  // value, so that the check does not wait for the shifter. The one case that only the
  // rounding overflows is caught by is_min18 on the wrapped result.
  function automatic logic high_bits_over(input logic signed [55:0] value, input logic [5:0] first);
    return |((value ^ {56{value[55]}}) & ({56{1'b1}} << first));
  endfunction

  function automatic logic is_min18(input op_t value);
    return value == 18'sh20000;
  endfunction

  // Overflow of a value already rounded, the symmetric 18-bit range
  function automatic logic over_rounded(input wide_t rounded);
    logic upper_ones, upper_zeros;
    upper_ones  = &rounded[47:17];
    upper_zeros = !(|rounded[47:17]);
    return !(upper_ones || upper_zeros) || (upper_ones && !(|rounded[16:0]));
  endfunction

  function automatic op_t rnd18(input wide_t floored);
    logic signed [18:0] sum;
    if (over18(floored))
      return floored[47] ? -18'sd131071 : 18'sd131071;
    sum = floored[18:0] + 19'sd1;
    return op_t'(sum >>> 1);
  endfunction

  // Value lies in the symmetric range of a signed width
  function automatic logic fits_symmetric(input logic signed [37:0] value, input int width);
    logic upper_ones, upper_zeros, lower_zeros;
    upper_ones = 1'b1;
    upper_zeros = 1'b1;
    lower_zeros = 1'b1;
    for (int k = 0; k < 38; k++) begin
      if (k >= width - 1) begin
        upper_ones = upper_ones & value[k];
        upper_zeros = upper_zeros & !value[k];
      end else begin
        lower_zeros = lower_zeros & !value[k];
      end
    end
    return upper_zeros || (upper_ones && !lower_zeros);
  endfunction

  // floor((34 - msb) / 2) of a non-negative value, limited to [-1, 8], from pairs of bits
  function automatic logic signed [6:0] block_shift(input logic [43:0] value);
    logic signed [6:0] shift;
    shift = 7'sd8;
    for (int k = 8; k >= 0; k--)
      if (|value[34-2*k -: 2]) shift = 7'(k);
    if (|value[43:35]) shift = -7'sd1;
    return shift;
  endfunction

  // PHASE AND VALID
  logic [4:0] valid;      // valid[k] marks stage register k+1

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= 2'd0;
      valid     <= '0;
      done      <= 1'b0;
    end else begin
      phase     <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      done      <= 1'b0;
      case (phase)
        2'd0: begin
          valid[0] <= issue;
          valid[3] <= valid[2];
        end
        2'd1: begin
          valid[1] <= valid[0];
          valid[4] <= valid[3];
        end
        default: begin
          valid[2] <= valid[1];
          done     <= valid[4];
        end
      endcase
    end
  end

  // MULTIPLIER BANK
  // Each multiplier serves one stage in each phase: S1 and S4 in phase 0, S2 and S5 in
  // phase 1, S3 and S6 in phase 2.
  op_t   s1_a [12], s1_b [12];
  op_t   s4_a [13], s4_b [13];
  op_t   recip_a, recip_b;
  op_t   s2_a [10], s2_b [10];
  op_t   s5_a [16], s5_b [16];
  op_t   s3_a [20], s3_b [20];
  op_t   s6_a [4],  s6_b [4];
  op_t   bank_a [NMUL], bank_b [NMUL];
  prod_t product [NMUL];

  // Operands are registered a clock ahead from the stage results that feed them, except
  // those of S1, which come from the ports in the issue cycle, and the reciprocal's, which
  // follow a leading-one search inside S4.
  op_t op_a [NMUL], op_b [NMUL];

  // Each multiplier has its own one-hot copy of the phase, kept apart in synthesis. A single
  // phase register drives about 2,000 select inputs spread along the multiplier row.
  (* keep *) logic [2:0] phase_copy [NMUL];

  always_ff @(posedge clk) begin
    for (int k = 0; k < NMUL; k++) begin
      if (rst)
        phase_copy[k] <= 3'b001;
      else
        phase_copy[k] <= {phase_copy[k][1:0], phase_copy[k][2]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NMUL; k++) begin
      if (phase_copy[k][0]) begin
        op_a[k] <= (k < 10) ? s2_a[k] : s5_a[k-10];
        op_b[k] <= (k < 10) ? s2_b[k] : s5_b[k-10];
      end else if (phase_copy[k][1]) begin
        op_a[k] <= (k < 20) ? s3_a[k] : ((k < 24) ? s6_a[k-20] : '0);
        op_b[k] <= (k < 20) ? s3_b[k] : ((k < 24) ? s6_b[k-20] : '0);
      end else begin
        op_a[k] <= (k >= 12 && k < 25) ? s4_a[k-12] : '0;
        op_b[k] <= (k >= 12 && k < 25) ? s4_b[k-12] : '0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NMUL; k++) begin
      bank_a[k] = op_a[k];
      bank_b[k] = op_b[k];
      if (k < 12 && phase_copy[k][0]) begin
        bank_a[k] = s1_a[k];
        bank_b[k] = s1_b[k];
      end
      if (k == 25 && phase_copy[k][0]) begin
        bank_a[k] = recip_a;
        bank_b[k] = recip_b;
      end
    end
  end

  for (genvar k = 0; k < NMUL; k++) begin : g_mul
    assign product[k] = bank_a[k] * bank_b[k];
  end

  // STAGE REGISTERS
  typedef struct packed {
    lane_state_t      state;
    lane_upd_t        upd;
    logic [4:0]       p;
    logic [4:0]       q3;    // q - 3
    logic [4:0]       ks;
    logic [3:0]       dpa;
    logic [3:0]       dqa3;  // q - a - 3
    logic [3:0]       dqb;
    logic [3:0]       dpe;
    logic [3:0]       dqe;
    logic signed [34:0] ve00, ve01, ve11;  // V terms of R, aligned
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              wz;
    logic [6:0]       over;  // overflow flags, ORed into bad a stage later
    logic             bad;
  } s1_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [4:0]       ks;
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              wz;
    op_t              rh0, rh1;
    op_t              rr00, rr01, rr11;
    op_t              s11s, s10s, r01s;
    logic [7:0]       over;
    logic             bad;
  } s2_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [4:0]       ks;
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              wz;
    op_t              rh0, rh1;
    logic signed [36:0] det;
    op_t [2:0]        k0;
    op_t [2:0]        k1;
    op_t              u0, u1;
    op_t              nzs;
    logic [8:0]       over;
    logic             bad;
  } s3_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [4:0]       ks;
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              rh0, rh1;
    op_t              u0, u1;
    logic [3:0]       ee;    // det exponent plus 6
    logic [16:0]      dm_fraction;
    op_t              inv;
    op_t [5:0]        mn;
    op_t              z1n;
    logic [6:0]       over;
    logic             bad;
  } s4_t;

  typedef struct packed {
    lane_state_t      state;
    logic [31:0]      cut_dm;  // cut times det mantissa, LSB 2^-23
    op_t              inv;
    op_t [2:0]        pun;
    op_t              rtun;
    logic             chi2_over;
    cov_wide_t [5:0]  cp;
    logic [2:0]       over;
    logic             bad;
  } s5_t;

  // A stage register keeps every field of its stage. Fields that only feed the next stage's
  // multipliers are read from next* a clock earlier, and synthesis drops their flip-flops.
  /* verilator lint_off UNUSEDSIGNAL */
  s1_t stage1, next1;
  s2_t stage2, next2;
  s3_t stage3, next3;
  s4_t stage4, next4;
  s5_t stage5, next5;
  /* verilator lint_on UNUSEDSIGNAL */
  lane_state_t state_next;
  logic accepted_next;
  logic [CHI2_W-1:0] chi2_next;

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: begin
        stage1 <= next1;
        stage4 <= next4;
      end
      2'd1: begin
        stage2 <= next2;
        stage5 <= next5;
      end
      default: begin
        stage3 <= next3;
        if (valid[4]) begin
          state_out <= state_next;
          chi2_inc  <= chi2_next;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      accepted <= 1'b0;
    else if (phase == 2'd2 && valid[4])
      accepted <= accepted_next;
  end

  // S1 P = C H^T IN THE HAT SPACE
  op_t s1_row [3][3];

  always_comb begin
    s1_row[0][0] = state_in.cxx; s1_row[0][1] = state_in.cxy; s1_row[0][2] = state_in.cxz;
    s1_row[1][0] = state_in.cxy; s1_row[1][1] = state_in.cyy; s1_row[1][2] = state_in.cyz;
    s1_row[2][0] = state_in.cxz; s1_row[2][1] = state_in.cyz; s1_row[2][2] = state_in.czz;
    for (int i = 0; i < 3; i++) begin
      s1_a[4*i+0] = s1_row[i][0]; s1_b[4*i+0] = upd_in.sin_phi;
      s1_a[4*i+1] = s1_row[i][1]; s1_b[4*i+1] = upd_in.cos_phi;
      s1_a[4*i+2] = s1_row[i][0]; s1_b[4*i+2] = upd_in.cot_cos;
      s1_a[4*i+3] = s1_row[i][1]; s1_b[4*i+3] = upd_in.cot_sin;
    end
  end

  always_comb begin
    logic signed [6:0] a, b, e0, e1, p, q, floor_q, ks;
    logic signed [36:0] t0, t1;
    logic signed [22:0] w1;
    logic signed [19:0] w2;
    logic signed [24:0] w2_round, w12_round;
    logic signed [36:0] f0;
    logic signed [22:0] fz;
    logic bad;

    a  = 7'(state_in.scale_t);
    b  = 7'(state_in.scale_z);
    e0 = 7'(upd_in.v_exp0);
    e1 = 7'(upd_in.v_exp1);
    p  = (a > e0) ? a : e0;
    floor_q = (e1 > a + 7'sd3) ? e1 : a + 7'sd3;
    q  = (b > floor_q) ? b : floor_q;
    ks = (b > floor_q) ? (b - floor_q) <<< 1 : 7'sd0;
    if (ks > 7'sd16) ks = 7'sd16;
    bad = (p - a > 7'sd15) || (q - a > 7'sd18) || (q - b > 7'sd15) || (p - e0 > 7'sd15) ||
          (q - e1 > 7'sd15) || (a > 7'sd27) || (b > 7'sd27);

    next1 = '0;
    next1.state = state_in;
    next1.upd   = upd_in;
    next1.p     = 5'(p);
    next1.q3    = 5'(q - 7'sd3);
    next1.ks    = 5'(ks);
    next1.dpa   = 4'(p - a);
    next1.dqa3  = 4'(q - a - 7'sd3);
    next1.dqb   = 4'(q - b);
    next1.dpe   = 4'(p - e0);
    next1.dqe   = 4'(q - e1);
    next1.ve00  = (35'(upd_in.v00) <<< 16) >>> {next1.dpe, 1'b0};
    next1.ve01  = (35'(upd_in.v01) <<< 16) >>> (5'(next1.dpe) + 5'(next1.dqe));
    next1.ve11  = (35'(upd_in.v11) <<< 16) >>> {next1.dqe, 1'b0};
    for (int i = 0; i < 3; i++) begin
      t0  = 37'(product[4*i+0]) - 37'(product[4*i+1]);
      t1  = -(37'(product[4*i+2]) + 37'(product[4*i+3]));
      w1  = 23'((t1 >>> 14) >>> next1.dqa3);
      w2  = 20'((20'(s1_row[i][2]) <<< 2) >>> next1.dqb);
      // The rounding half goes to the z-column term, which is ready before the products
      w2_round = 25'(w2) + 25'sd8;
      w12_round = 25'(w1) + w2_round;
      f0 = (t0 >>> 17) >>> next1.dpa;
      next1.p0[i] = wrap18(wide_t'(f0));
      next1.p1[i] = op_t'(w12_round >>> 4);
      next1.over[2*i]   = over18(wide_t'(f0));
      next1.over[2*i+1] = over_rounded(wide_t'(w12_round) >>> 4);
    end
    fz = w1 >>> 3;
    next1.wz = wrap18(wide_t'(fz));
    next1.over[6] = over18(wide_t'(fz));
    next1.bad = bad;
  end

  // S2 RESIDUAL AND R = V + H P
  always_comb begin
    s2_a[0] = next1.upd.sin_phi; s2_b[0] = next1.state.x;
    s2_a[1] = next1.upd.cos_phi; s2_b[1] = next1.state.y;
    s2_a[2] = next1.upd.cot_cos; s2_b[2] = next1.state.x;
    s2_a[3] = next1.upd.cot_sin; s2_b[3] = next1.state.y;
    s2_a[4] = next1.upd.sin_phi; s2_b[4] = next1.p0[0];
    s2_a[5] = next1.upd.cos_phi; s2_b[5] = next1.p0[1];
    s2_a[6] = next1.upd.cot_cos; s2_b[6] = next1.p0[0];
    s2_a[7] = next1.upd.cot_sin; s2_b[7] = next1.p0[1];
    s2_a[8] = next1.upd.cot_cos; s2_b[8] = next1.p1[0];
    s2_a[9] = next1.upd.cot_sin; s2_b[9] = next1.p1[1];
  end

  always_comb begin
    logic signed [36:0] hx0, hx1, q00, q10, q11;
    logic signed [38:0] res0, res1;
    logic signed [34:0] ve00, ve01, ve11;
    logic signed [39:0] t00, t10, t11;
    logic signed [36:0] tz0, tz1;
    logic signed [41:0] r00w, s10w, s11w, r01w, r11w;
    logic signed [5:0] half_ks;
    logic signed [38:0] f_rh0, f_rh1;
    logic signed [41:0] f_r00, f_r01, f_r11, f_s11, f_s10, f_r01s;
    logic bad;

    hx0  = 37'(product[0]) - 37'(product[1]);
    hx1  = -(37'(product[2]) + 37'(product[3]));
    res0 = (39'(stage1.upd.m0) <<< 16) - 39'(hx0);
    res1 = ((39'(stage1.upd.m1) - 39'(stage1.state.z)) <<< 13) - 39'(hx1);
    q00  = 37'(product[4]) - 37'(product[5]);
    q10  = -(37'(product[6]) + 37'(product[7]));
    q11  = -(37'(product[8]) + 37'(product[9]));

    ve00 = stage1.ve00;
    ve01 = stage1.ve01;
    ve11 = stage1.ve11;
    t00  = (40'(q00) <<< 2) >>> stage1.dpa;
    t10  = (40'(q10) <<< 2) >>> stage1.dqa3;
    t11  = (40'(q11) <<< 2) >>> stage1.dqa3;
    tz0  = (37'(stage1.p0[2]) <<< 18) >>> stage1.dqb;
    tz1  = (37'(stage1.p1[2]) <<< 18) >>> stage1.dqb;
    r00w = 42'(ve00) + 42'(t00);
    s10w = 42'(ve01) + 42'(t10);
    s11w = 42'(ve11) + 42'(t11);
    r01w = (42'(ve01) + 42'(tz0)) + 42'(t10);
    r11w = (42'(ve11) + 42'(tz1)) + 42'(t11);
    half_ks = 6'(stage1.ks >> 1);

    bad = stage1.bad | (|stage1.over);
    next2 = '0;
    next2.state = stage1.state;
    next2.cut   = stage1.upd.cut;
    next2.ks    = stage1.ks;
    next2.p0    = stage1.p0;
    next2.p1    = stage1.p1;
    next2.wz    = stage1.wz;
    f_rh0 = (res0 >>> 4) >>> stage1.p;
    f_rh1 = (res1 >>> 4) >>> stage1.q3;
    f_r00 = r00w >>> 17;
    f_r01 = r01w >>> 17;
    f_r11 = r11w >>> 17;
    f_s11 = (s11w >>> 1) >>> (5'd16 - stage1.ks);
    f_s10 = (s10w >>> 9) >>> (6'd8 - half_ks);
    f_r01s = (r01w >>> 9) >>> (6'd8 - half_ks);
    next2.rh0   = wrap18(wide_t'(f_rh0));
    next2.rh1   = wrap18(wide_t'(f_rh1));
    next2.rr00  = wrap18(wide_t'(f_r00));
    next2.rr01  = wrap18(wide_t'(f_r01));
    next2.rr11  = wrap18(wide_t'(f_r11));
    next2.s11s  = wrap18(wide_t'(f_s11));
    next2.s10s  = wrap18(wide_t'(f_s10));
    next2.r01s  = wrap18(wide_t'(f_r01s));
    next2.over = {high_bits_over(56'(res0), 6'd22 + 6'(stage1.p)) | is_min18(next2.rh0),
                  high_bits_over(56'(res1), 6'd22 + 6'(stage1.q3)) | is_min18(next2.rh1),
                  over18(wide_t'(f_r00)), over18(wide_t'(f_r01)), over18(wide_t'(f_r11)),
                  high_bits_over(56'(s11w), 6'd35 - 6'(stage1.ks)) | is_min18(next2.s11s),
                  high_bits_over(56'(s10w), 6'd35 - 6'(half_ks)) | is_min18(next2.s10s),
                  high_bits_over(56'(r01w), 6'd35 - 6'(half_ks)) | is_min18(next2.r01s)};
    next2.bad = bad;
  end

  // S3 DETERMINANT, GAIN, WEIGHTED RESIDUAL, ZZ NUMERATOR
  always_comb begin
    s3_a[0] = next2.rr00; s3_b[0] = next2.rr11;
    s3_a[1] = next2.rr01; s3_b[1] = next2.rr01;
    for (int i = 0; i < 3; i++) begin
      s3_a[2+4*i] = next2.p0[i]; s3_b[2+4*i] = next2.rr11;
      s3_a[3+4*i] = next2.p1[i]; s3_b[3+4*i] = next2.rr01;
      s3_a[4+4*i] = next2.p1[i]; s3_b[4+4*i] = next2.rr00;
      s3_a[5+4*i] = next2.p0[i]; s3_b[5+4*i] = next2.rr01;
    end
    s3_a[14] = next2.rr11; s3_b[14] = next2.rh0;
    s3_a[15] = next2.rr01; s3_b[15] = next2.rh1;
    s3_a[16] = next2.rr00; s3_b[16] = next2.rh1;
    s3_a[17] = next2.rr01; s3_b[17] = next2.rh0;
    s3_a[18] = next2.rr00; s3_b[18] = next2.s11s;
    s3_a[19] = next2.r01s; s3_b[19] = next2.s10s;
  end

  always_comb begin
    logic signed [36:0] k0w [3], k1w [3];
    logic signed [36:0] u0w, u1w, nzw, f0, f1, f2;
    logic bad;

    for (int i = 0; i < 3; i++) begin
      k0w[i] = 37'(product[2+4*i]) - 37'(product[3+4*i]);
      k1w[i] = 37'(product[4+4*i]) - 37'(product[5+4*i]);
    end
    u0w = 37'(product[14]) - 37'(product[15]);
    u1w = 37'(product[16]) - 37'(product[17]);
    nzw = 37'(product[18]) - 37'(product[19]);

    bad = stage2.bad | (|stage2.over);
    next3 = '0;
    next3.state = stage2.state;
    next3.cut   = stage2.cut;
    next3.ks    = stage2.ks;
    next3.p0    = stage2.p0;
    next3.p1    = stage2.p1;
    next3.wz    = stage2.wz;
    next3.rh0   = stage2.rh0;
    next3.rh1   = stage2.rh1;
    next3.det   = 37'(product[0]) - 37'(product[1]);
    for (int i = 0; i < 3; i++) begin
      f0 = k0w[i] >>> 14;
      f1 = k1w[i] >>> 14;
      next3.k0[i] = wrap18(wide_t'(f0));
      next3.k1[i] = wrap18(wide_t'(f1));
      next3.over[2*i]   = over18(wide_t'(f0));
      next3.over[2*i+1] = over18(wide_t'(f1));
    end
    f0 = u0w >>> 15;
    f1 = u1w >>> 15;
    f2 = nzw >>> 15;
    next3.u0  = wrap18(wide_t'(f0));
    next3.u1  = wrap18(wide_t'(f1));
    next3.nzs = wrap18(wide_t'(f2));
    next3.over[8:6] = {over18(wide_t'(f0)), over18(wide_t'(f1)), over18(wide_t'(f2))};
    next3.bad = bad;
  end

  // S4 NORMALIZED DETERMINANT, RECIPROCAL, CORRECTION
  logic [5:0]  recip_index;
  logic [16:0] recip_base;
  logic [15:0] recip_slope;

  lane_recip_table u_recip_table (
    .index (recip_index),
    .base  (recip_base),
    .slope (recip_slope)
  );

  // The det of an update that passes the checks lies in [2^22, 2^34), so its exponent
  // plus 6 fits four bits. A smaller det refuses the update, so the leading one is only
  // searched above bit 22 and the floor of the model is not built.
  logic        det_small;
  logic [3:0]  ee;
  logic [16:0] dm;     // det mantissa below its leading one

  always_comb begin
    logic [12:0] lead;

    det_small = stage3.det[36] || !(|stage3.det[35:22]);
    for (int k = 0; k < 13; k++)
      lead[k] = stage3.det[22+k] && !(|(stage3.det[35:22] >> (k + 1)));
    ee = '0;
    dm = '0;
    for (int k = 1; k < 13; k++)
      if (lead[k]) ee = 4'(k);
    for (int k = 0; k < 13; k++)
      dm = dm | ({17{lead[k]}} & stage3.det[21+k -: 17]);
    recip_index = dm[16:11];

    recip_a = op_t'({2'b0, recip_slope});
    recip_b = op_t'({7'b0, dm[10:0]});
  end

  always_comb begin
    s4_a[0]  = next3.k0[0]; s4_b[0]  = next3.p0[0];
    s4_a[1]  = next3.k1[0]; s4_b[1]  = next3.p1[0];
    s4_a[2]  = next3.k0[0]; s4_b[2]  = next3.p0[1];
    s4_a[3]  = next3.k1[0]; s4_b[3]  = next3.p1[1];
    s4_a[4]  = next3.k0[0]; s4_b[4]  = next3.p0[2];
    s4_a[5]  = next3.k1[0]; s4_b[5]  = next3.p1[2];
    s4_a[6]  = next3.k0[1]; s4_b[6]  = next3.p0[1];
    s4_a[7]  = next3.k1[1]; s4_b[7]  = next3.p1[1];
    s4_a[8]  = next3.k0[1]; s4_b[8]  = next3.p0[2];
    s4_a[9]  = next3.k1[1]; s4_b[9]  = next3.p1[2];
    s4_a[10] = next3.k0[2]; s4_b[10] = next3.p0[2];
    s4_a[11] = next3.k1[2]; s4_b[11] = next3.wz;
    s4_a[12] = next3.nzs;   s4_b[12] = next3.state.czz;
  end

  always_comb begin
    logic signed [36:0] mm;
    logic signed [30:0] mm_floor;
    logic signed [26:0] z1_floor;
    logic bad;

    bad = stage3.bad | (|stage3.over) | det_small;
    next4 = '0;
    next4.state = stage3.state;
    next4.cut   = stage3.cut;
    next4.ks    = stage3.ks;
    next4.p0    = stage3.p0;
    next4.p1    = stage3.p1;
    next4.rh0   = stage3.rh0;
    next4.rh1   = stage3.rh1;
    next4.u0    = stage3.u0;
    next4.u1    = stage3.u1;
    next4.ee    = ee;
    next4.dm_fraction = dm;
    // base - round(slope fraction / 2^15) as one subtraction
    next4.inv = op_t'(({1'b0, recip_base, 1'b0, 14'h3fff} - 33'(product[25][27:0])) >>> 15);
    for (int k = 0; k < 6; k++) begin
      mm = 37'(product[12+2*k]) + 37'(product[13+2*k]);
      mm_floor = 31'((mm >>> 6) >>> ee);
      next4.mn[k] = wrap18(wide_t'(mm_floor));
      next4.over[k] = over18(wide_t'(mm_floor));
    end
    z1_floor = 27'((product[24] >>> 9) >>> ee);
    next4.z1n = wrap18(wide_t'(z1_floor));
    next4.over[6] = over18(wide_t'(z1_floor));
    next4.bad = bad;
  end

  // S5 STEP, CHI-SQUARE, CORRECTED COVARIANCE IN THE OLD SCALE
  always_comb begin
    s5_a[0] = next4.p0[0]; s5_b[0] = next4.u0;
    s5_a[1] = next4.p1[0]; s5_b[1] = next4.u1;
    s5_a[2] = next4.p0[1]; s5_b[2] = next4.u0;
    s5_a[3] = next4.p1[1]; s5_b[3] = next4.u1;
    s5_a[4] = next4.p0[2]; s5_b[4] = next4.u0;
    s5_a[5] = next4.p1[2]; s5_b[5] = next4.u1;
    s5_a[6] = next4.rh0;   s5_b[6] = next4.u0;
    s5_a[7] = next4.rh1;   s5_b[7] = next4.u1;
    for (int k = 0; k < 6; k++) begin
      s5_a[8+k] = next4.mn[k]; s5_b[8+k] = next4.inv;
    end
    s5_a[14] = next4.z1n; s5_b[14] = next4.inv;
    s5_a[15] = op_t'({4'b0, next4.cut}); s5_b[15] = op_t'({1'b0, next4.dm_fraction});
  end

  always_comb begin
    op_t c [6];
    logic signed [36:0] sum;
    logic signed [31:0] sum_floor;
    logic signed [40:0] z1_term;
    logic bad, over;

    c[0] = stage4.state.cxx; c[1] = stage4.state.cxy; c[2] = stage4.state.cxz;
    c[3] = stage4.state.cyy; c[4] = stage4.state.cyz; c[5] = stage4.state.czz;

    bad  = stage4.bad | (|stage4.over);
    over = 1'b0;
    next5 = '0;
    next5.state = stage4.state;
    next5.cut_dm = 32'(({18'b0, stage4.cut} <<< 17) + 32'(product[25]));
    next5.inv   = stage4.inv;
    for (int i = 0; i < 3; i++) begin
      sum = 37'(product[10+2*i]) + 37'(product[11+2*i]);
      sum_floor = 32'((sum >>> 5) >>> stage4.ee);
      next5.pun[i] = wrap18(wide_t'(sum_floor));
      next5.over[i] = over18(wide_t'(sum_floor));
    end
    sum = 37'(product[16]) + 37'(product[17]);
    sum_floor = 32'((sum >>> 5) >>> stage4.ee);
    next5.rtun = rnd18(wide_t'(sum_floor));
    over = over18(wide_t'(sum_floor));
    next5.chi2_over = over;
    for (int k = 0; k < 5; k++)
      next5.cp[k] = (44'(c[k]) <<< 18) - (44'(product[18+k]) <<< 3);
    z1_term = (41'(product[24]) <<< 5) >>> stage4.ks;
    next5.cp[5] = 44'(z1_term) - (44'(product[23]) <<< 3);
    next5.bad = bad;
  end

  // S6 DECISION, NEW POSITION, RENORMALIZED COVARIANCE
  always_comb begin
    s6_a[0] = next5.pun[0];             s6_b[0] = next5.inv;
    s6_a[1] = next5.pun[1];             s6_b[1] = next5.inv;
    s6_a[2] = next5.pun[2];             s6_b[2] = next5.inv;
    s6_a[3] = next5.rtun[17] ? '0 : next5.rtun;
    s6_b[3] = next5.inv;
  end

  // Shift of a corrected element to its new scale, amount in [2, 20]
  function automatic op_t renormalize(input cov_wide_t value, input logic [4:0] amount);
    cov_wide_t floored;
    floored = value >>> (amount - 5'd1);
    return rnd18(wide_t'(floored));
  endfunction

  always_comb begin
    logic signed [37:0] x_new, y_new, z_new;
    logic signed [36:0] rtun_scaled;
    logic [17:0] chi2;
    cov_wide_t transverse, zz;
    logic signed [6:0] a, b, sa, sb, limit_a, limit_b;
    logic [4:0] amount_t, amount_x, amount_z;
    logic bad;
    lane_state_t s;

    s = stage5.state;
    a = 7'(s.scale_t);
    b = 7'(s.scale_z);
    bad = stage5.bad | (|stage5.over);

    // x + round(step) as one adder, (2x + 1 + floor(2 step)) / 2
    x_new = (38'($signed({s.x, 1'b1})) + 38'(product[20] >>> (7'sd27 - a))) >>> 1;
    y_new = (38'($signed({s.y, 1'b1})) + 38'(product[21] >>> (7'sd27 - a))) >>> 1;
    z_new = (38'($signed({s.z, 1'b1})) + 38'(product[22] >>> (7'sd27 - b))) >>> 1;
    if (!fits_symmetric(x_new, 18)) x_new = x_new[37] ? -38'sd131071 : 38'sd131071;
    if (!fits_symmetric(y_new, 18)) y_new = y_new[37] ? -38'sd131071 : 38'sd131071;
    if (!fits_symmetric(z_new, 22)) z_new = z_new[37] ? -38'sd2097151 : 38'sd2097151;

    // The leading one of the larger transverse diagonal is that of the OR of the positive ones
    transverse = (stage5.cp[0][43] ? '0 : stage5.cp[0]) | (stage5.cp[3][43] ? '0 : stage5.cp[3]);
    zz = stage5.cp[5][43] ? '0 : stage5.cp[5];
    if (!(|transverse) || !(|zz)) bad = 1'b1;

    // Shift of each block, floor((34 - msb) / 2), clamped to [-1, min(8, scale)]
    sa = block_shift(transverse);
    sb = block_shift(zz);
    limit_a = (a < 7'sd8) ? a : 7'sd8;
    limit_b = (b < 7'sd8) ? b : 7'sd8;
    sa = (sa > limit_a) ? limit_a : sa;
    sb = (sb > limit_b) ? limit_b : sb;
    amount_t = 5'(7'sd18 - (sa <<< 1));
    amount_x = 5'(7'sd18 - sa - sb);
    amount_z = 5'(7'sd18 - (sb <<< 1));

    state_next = s;
    state_next.x   = 18'(x_new);
    state_next.y   = 18'(y_new);
    state_next.z   = 22'(z_new);
    state_next.cxx = renormalize(stage5.cp[0], amount_t);
    state_next.cxy = renormalize(stage5.cp[1], amount_t);
    state_next.cyy = renormalize(stage5.cp[3], amount_t);
    state_next.cxz = renormalize(stage5.cp[2], amount_x);
    state_next.cyz = renormalize(stage5.cp[4], amount_x);
    state_next.czz = renormalize(stage5.cp[5], amount_z);
    state_next.scale_t = 5'(a - sa);
    state_next.scale_z = 5'(b - sb);

    rtun_scaled = 37'(stage5.rtun) <<< 15;
    accepted_next = !bad && rtun_scaled <= $signed({5'b0, stage5.cut_dm});
    chi2 = 18'((product[23][35:18] + 18'd1) >> 1);
    if (bad || stage5.chi2_over || chi2 > 18'd16383) chi2 = 18'd16383;
    chi2_next = CHI2_W'(chi2);

    if (accepted_next) begin
      state_next.chi2 = (17'(s.chi2) + 17'(chi2) > 17'd65535) ? 16'hffff : s.chi2 + 16'(chi2);
      state_next.naccepted = (s.naccepted == 6'd63) ? 6'd63 : s.naccepted + 6'd1;
    end else begin
      state_next = s;
    end
  end

endmodule
