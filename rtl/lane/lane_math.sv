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
  typedef logic signed [47:0] wide_t;
  typedef logic signed [35:0] prod_t;
  typedef logic signed [17:0] op_t;

  localparam int NMUL = 26;

  // Bits of value from position base + amount upward are not all copies of the sign. The
  // suffix OR is shared by every amount, so the check costs one multiplexer, not a shifter.
  function automatic logic high_differs(input wide_t value, input int base, input logic [4:0] amount);
    logic [47:0] differ, suffix, shifted;
    differ = value ^ {48{value[47]}};
    suffix[47] = 1'b0;
    for (int k = 46; k >= 0; k--)
      suffix[k] = suffix[k+1] | differ[k];
    shifted = suffix >> base;
    return shifted[6'(amount)];
  endfunction

  // Some bit of value below position base + amount is set, the sticky bit of round to odd
  function automatic logic low_any(input wide_t value, input int base, input logic [4:0] amount);
    logic [47:0] prefix, shifted;
    prefix[0] = 1'b0;
    for (int k = 1; k < 48; k++)
      prefix[k] = prefix[k-1] | value[k-1];
    shifted = prefix >> base;
    return shifted[6'(amount)];
  endfunction

  // Half-up rounding of a value already floored to one bit below the result LSB
  function automatic op_t round19(input logic [18:0] floored);
    logic signed [18:0] sum;
    sum = floored + 19'sd1;
    return op_t'(sum >>> 1);
  endfunction

  // Round to odd: value >> (base + amount) with the sticky bit, and its overflow of 18 bits
  function automatic op_t round_odd(input wide_t value, input int base, input logic [3:0] amount,
                                    output logic over);
    op_t floored;
    logic sticky;
    floored = op_t'((value >>> base) >>> amount);
    sticky = low_any(value, base, 5'(amount));
    over = high_differs(value, base + 17, 5'(amount));
    return floored | op_t'(sticky);
  endfunction

  // Value fits 18 bits, or 19, the width of a floored value before its rounding
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic fits18(input wide_t value);
    return (&value[47:17]) || !(|value[47:17]);
  endfunction

  function automatic logic fits19(input wide_t value);
    return (&value[47:18]) || !(|value[47:18]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The only floored value whose rounding leaves the range
  function automatic logic round_overflows(input logic [18:0] floored);
    return floored == 19'h3ffff;
  endfunction

  function automatic op_t saturate18(input logic negative);
    return negative ? -18'sd131071 : 18'sd131071;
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

  // STAGE REGISTERS
  typedef struct packed {
    lane_state_t      state;
    logic signed [19:0] m0;
    logic signed [21:0] m1;
    logic [CUT_W-1:0] cut;
    logic [3:0]       p;
    logic [4:0]       q3;    // q - 3
    logic [2:0]       hk;    // ks / 2
    logic [2:0]       dqb;
    op_t              ve00, ve01k, ve11k;  // V terms of R, LSB 2^-16
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              wz;
    logic [3:0]       over;  // overflow flags, ORed into bad a stage later
    logic             bad;
  } s1_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [2:0]       hk;
    op_t [2:0]        p0;
    op_t [2:0]        p1;
    op_t              wz;
    logic [7:0]       over;
    logic             bad;
  } s2_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [2:0]       hk;
    op_t              u0, u1;
    op_t              p1z;
    logic [16:0]      dm;     // det below its leading one
    logic [3:0]       shift;  // det exponent plus 6
    logic [8:0]       over;
    logic             bad;
  } s3_t;

  typedef struct packed {
    lane_state_t      state;
    logic [CUT_W-1:0] cut;
    logic [2:0]       hk;
    logic [3:0]       shift;
    logic [6:0]       over;
    logic             bad;
  } s4_t;

  typedef struct packed {
    lane_state_t      state;
    logic [31:0]      cut_dm;  // cut times det mantissa, LSB 2^-23
    op_t              rtun;
    logic             chi2_over;
    logic [2:0][28:0] cpt;     // xx, xy, yy in the old scale, LSB 2^-23
    logic [1:0][32:0] cpx;     // xz, yz, LSB 2^-28
    logic [40:0]      cpz;     // zz, LSB 2^-33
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

  // MULTIPLIER BANK
  // Multipliers 0 to 9 serve S1, S2 and S3 of one update in turn, 10 and 11 serve S1, S5
  // and S3, 12 to 19 serve S3, S4 and S5 of one update, and 20 to 25 serve S4, S5 and S6.
  // An operand register that keeps its value from one stage of an update to the next is
  // not loaded again. An operand that changes in every stage has one register per loading
  // phase instead, cleared in the other phases, so the multiplier input is the OR of its
  // registers. That costs one LUT per bit, where a select in front of one register took two.
  op_t   op_a [NMUL], op_b [NMUL];              // held, or loaded from two sources
  op_t   split_a [3][NMUL], split_b [3][NMUL];  // by loading phase
  op_t   bank_a [NMUL], bank_b [NMUL];
  prod_t product [NMUL];

  // Operands of each load, valid in the clock of its phase
  op_t   s1_a [12], s1_b [12];           // ports, used directly in phase 0
  op_t   s2_a [10], s2_b [10];           // loaded in phase 0
  op_t   s5_a [10:25], s5_b [10:25];     // loaded in phase 0
  op_t   s3_a [20], s3_b [20];           // loaded in phase 1
  op_t   s6_a [20:23];                   // loaded in phase 1
  op_t   s4_a [12:24], s4_b [12:24];     // loaded in phase 2
  op_t   recip_a, recip_b;               // interpolation in phase 0
  op_t   unit_value [6];                 // shared roundings, below
  logic  unit_over [6];

  // Each multiplier has its own one-hot copy of the phase, kept apart in synthesis. A single
  // phase register drives several hundred select inputs spread along the multiplier row.
  (* keep *) logic [2:0] phase_copy [NMUL];

  always_ff @(posedge clk) begin
    for (int k = 0; k < NMUL; k++) begin
      if (rst)
        phase_copy[k] <= 3'b001;
      else
        phase_copy[k] <= {phase_copy[k][1:0], phase_copy[k][2]};
    end
  end

  // Split operands: A of 0 to 23 but 20 and 22, B of 4 to 9 and 17
  always_ff @(posedge clk) begin
    for (int k = 0; k < NMUL; k++) begin
      // zero unless loaded
      split_a[0][k] <= '0;
      split_a[1][k] <= '0;
      split_a[2][k] <= '0;
      split_b[0][k] <= '0;
      split_b[1][k] <= '0;
      split_b[2][k] <= '0;

      if (phase_copy[k][0]) begin
        if (k < 10) begin
          split_a[0][k] <= s2_a[k];
          if (k >= 4)
            split_b[0][k] <= s2_b[k];
        end else if (k < 24 && k != 20 && k != 22) begin
          split_a[0][k] <= s5_a[k];
          if (k == 17)
            split_b[0][k] <= s5_b[k];
        end
      end

      if (phase_copy[k][1]) begin
        if (k < 20) begin
          split_a[1][k] <= s3_a[k];
          if ((k >= 4 && k < 10) || k == 17)
            split_b[1][k] <= s3_b[k];
        end else if (k == 21 || k == 23) begin
          split_a[1][k] <= s6_a[k];
        end
      end

      if (phase_copy[k][2]) begin
        if (k >= 12 && k < 24 && k != 20 && k != 22) begin
          split_a[2][k] <= s4_a[k];
          if (k == 17)
            split_b[2][k] <= s4_b[k];
        end
      end
    end
  end

  // Held operands: A of 20, 22, 24 and 25, B of the others
  always_ff @(posedge clk) begin
    for (int k = 0; k < NMUL; k++) begin
      // 20 and 22 multiply the output of one shared unit in S4, S5 and S6
      if (k == 20 || k == 22)
        op_a[k] <= unit_value[(k - 20) / 2];
      else if (k < 24)
        op_a[k] <= '0;
      if ((k >= 4 && k < 10) || k == 17)
        op_b[k] <= '0;

      if (phase_copy[k][0]) begin
        if (k >= 24)
          op_a[k] <= s5_a[k];
        if (k < 4)
          op_b[k] <= s2_b[k];
        // rh0 and rh1 stay from S3, and so do the P entries of 12 to 16
        else if (k >= 18)
          op_b[k] <= s5_b[k];
      end else if (phase_copy[k][1]) begin
        // the P entries of S2 stay for S3 on 0 to 3
        if (k >= 10 && k < 20 && k != 17)
          op_b[k] <= s3_b[k];
      end else begin
        if (k == 24)
          op_a[k] <= s4_a[k];
        // the P entries of S3 stay for S4 on 12 to 16, 18 and 19
        if (k >= 20 && k < 25)
          op_b[k] <= s4_b[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NMUL; k++) begin
      bank_a[k] = op_a[k] | split_a[0][k] | split_a[1][k] | split_a[2][k];
      bank_b[k] = op_b[k] | split_b[0][k] | split_b[1][k] | split_b[2][k];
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

  // S1 EXPONENTS OF THE HAT SPACE
  logic [2:0] dpa;    // p - a, above 7 refuses the update
  logic [3:0] dqa;    // q - a - 3
  logic [2:0] dqb_issue;
  logic [2:0] dpe;
  logic [3:0] dqe;
  logic [2:0] hk_issue;
  logic [3:0] p_issue;
  logic [4:0] q3_issue;
  logic       envelope_bad;

  always_comb begin
    logic [6:0] a, b, e0, e1, p, zfloor, q, dz;

    a  = 7'(state_in.scale_t);
    b  = 7'(state_in.scale_z);
    e0 = 7'(upd_in.v_exp0);
    e1 = 7'(upd_in.v_exp1);
    p  = (a > e0) ? a : e0;
    zfloor = (e1 > a + 7'd3) ? e1 : a + 7'd3;
    q  = (b > zfloor) ? b : zfloor;
    dz = (b > zfloor) ? b - zfloor : 7'd0;
    envelope_bad = (p - a > 7'd7) || (q - a > 7'd18) || (q - b > 7'd7) || (p - e0 > 7'd7) ||
                   (q - e1 > 7'd15) || (p > 7'd15) || (b > 7'd27);
    dpa = 3'(p - a);
    dqa = 4'(q - a - 7'd3);
    dqb_issue = 3'(q - b);
    dpe = 3'(p - e0);
    dqe = 4'(q - e1);
    hk_issue = (dz > 7'd7) ? 3'd7 : 3'(dz);
    p_issue = 4'(p);
    q3_issue = 5'(q - 7'd3);
  end

  // S1 P = C G^T
  // The two product sums of each row are shifted to the hat space after the multipliers, so
  // that the exponent logic stays off the path from the ports into them.
  op_t s1_row [3][3];
  op_t sin_hat, cos_hat, cot_cos_hat, cot_sin_hat;

  // G entries for S2, shifted at issue so that every sum of S2 is aligned. A large shift loses
  // the low bits of a term that is then small.
  always_comb begin
    logic unused;
    sin_hat     = round_odd(wide_t'(upd_in.sin_phi), 0, 4'(dpa), unused);
    cos_hat     = round_odd(wide_t'(upd_in.cos_phi), 0, 4'(dpa), unused);
    cot_cos_hat = round_odd(wide_t'(upd_in.cot_cos), 0, dqa, unused);
    cot_sin_hat = round_odd(wide_t'(upd_in.cot_sin), 0, dqa, unused);
  end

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
    logic signed [20:0] t0;
    logic signed [24:0] v_sum;
    logic signed [22:0] v1;
    logic signed [20:0] w2;
    logic signed [23:0] w12, wz_sum;
    logic unused_p0 [3];

    next1 = '0;
    next1.state = state_in;
    next1.m0    = upd_in.m0;
    next1.m1    = upd_in.m1;
    next1.cut   = upd_in.cut;
    next1.p     = p_issue;
    next1.q3    = q3_issue;
    next1.hk    = hk_issue;
    next1.dqb   = dqb_issue;
    next1.ve00  = upd_in.v00 >>> {1'b0, dpe, 1'b0};
    next1.ve01k = upd_in.v01 >>> (5'(dpe) + 5'(dqe) - 5'(hk_issue));
    next1.ve11k = upd_in.v11 >>> ({dqe, 1'b0} - {1'b0, hk_issue, 1'b0});

    for (int i = 0; i < 3; i++) begin
      t0 = 21'(product[4*i+0] >>> 16) - 21'(product[4*i+1] >>> 16);
      v_sum = 25'(product[4*i+2] >>> 12) + 25'(product[4*i+3] >>> 12);
      v1 = 23'((v_sum >>> 2) >>> dqa);
      w2 = (21'(s1_row[i][2]) <<< 2) >>> dqb_issue;
      w12 = 24'(w2) - 24'(v1);
      // Row 0 of P stays in range
      next1.p0[i] = round_odd(wide_t'(t0), 2, 4'(dpa), unused_p0[i]);
      next1.p1[i] = round_odd(wide_t'(w12), 4, 4'd0, next1.over[i]);
      if (i == 2) begin
        wz_sum = -24'(v1);
        next1.wz = round_odd(wide_t'(wz_sum), 4, 4'd0, next1.over[3]);
      end
    end
    next1.bad = envelope_bad;
  end

  // S2 operands, H shifted to the hat space
  always_comb begin
    s2_a[0] = sin_hat;                            s2_b[0] = next1.p0[0];
    s2_a[1] = cos_hat;                            s2_b[1] = next1.p0[1];
    s2_a[2] = cot_cos_hat;                        s2_b[2] = next1.p1[0];
    s2_a[3] = cot_sin_hat;                        s2_b[3] = next1.p1[1];
    s2_a[4] = s2_a[2];                            s2_b[4] = next1.p0[0];
    s2_a[5] = s2_a[3];                            s2_b[5] = next1.p0[1];
    s2_a[6] = upd_in.sin_phi;                     s2_b[6] = state_in.x;
    s2_a[7] = upd_in.cos_phi;                     s2_b[7] = state_in.y;
    s2_a[8] = upd_in.cot_cos;                     s2_b[8] = state_in.x;
    s2_a[9] = upd_in.cot_sin;                     s2_b[9] = state_in.y;
  end

  // S2 RESIDUAL AND R = V + G P
  always_comb begin
    logic signed [33:0] r0;
    logic signed [35:0] r1;
    logic signed [22:0] q00;
    logic signed [29:0] q10w;
    logic signed [36:0] q11w;
    logic signed [22:0] q10, q11;
    logic signed [29:0] q10k;
    logic signed [21:0] q11k;   // low bits, exact unless q11k_big
    logic q11k_big, s11_over;
    logic signed [19:0] tz0, tz1;
    logic signed [26:0] tz0k;
    logic signed [23:0] sum00, sum01, sum11;
    logic signed [30:0] sum10k, sum01k;
    logic signed [21:0] sum11k;
    op_t ve01, ve11;
    op_t rr00, nrr01, rr11, s11s, s10s, r01s;
    logic [5:0] sum_over;
    logic [18:0] rh0_floor, rh1_floor;
    logic rh0_high, rh1_high;

    r0 = (34'(stage1.m0) <<< 12) - 34'(product[6] >>> 4) + 34'(product[7] >>> 4);
    r1 = ((36'(stage1.m1) - 36'(stage1.state.z)) <<< 11) + 36'(product[8] >>> 2) + 36'(product[9] >>> 2);
    rh0_floor = 19'(r0 >>> stage1.p);
    rh1_floor = 19'((r1 >>> 2) >>> stage1.q3);
    rh0_high = high_differs(wide_t'(r0), 18, 5'(stage1.p));
    rh1_high = high_differs(wide_t'(r1), 20, stage1.q3);

    q00  = 23'(product[0] >>> 14) - 23'(product[1] >>> 14);
    q10w = 30'(product[4] >>> 7) + 30'(product[5] >>> 7);
    q11w = 37'(product[2]) + 37'(product[3]);
    q10  = 23'(q10w >>> 7);
    q11  = 23'(q11w >>> 14);
    q10k = q10w >>> (3'd7 - stage1.hk);
    // A term beyond 21 bits overflows S11 whatever V is, so the sum is formed on 22 bits
    q11k = 22'(q11w >>> {3'd7 - stage1.hk, 1'b0});
    q11k_big = high_differs(wide_t'(q11w), 20, {1'b0, 3'd7 - stage1.hk, 1'b0});
    tz0  = (20'(stage1.p0[2]) <<< 2) >>> stage1.dqb;
    tz1  = (20'(stage1.p1[2]) <<< 2) >>> stage1.dqb;
    // hk and dqb are never both nonzero, b above the floor of q sets q = b
    tz0k = (stage1.hk == 3'd0) ? 27'(tz0) : (27'(stage1.p0[2]) <<< 2) <<< stage1.hk;

    ve01   = stage1.ve01k >>> stage1.hk;
    ve11   = stage1.ve11k >>> {stage1.hk, 1'b0};
    sum00  = 24'(stage1.ve00) + 24'(q00);
    // R01 is formed negated, so that every product with it in S3 is added
    sum01  = 24'(q10) - (24'(ve01) + 24'(tz0));
    sum11  = 24'(ve11) + 24'(tz1) - 24'(q11);
    sum10k = 31'(stage1.ve01k) - 31'(q10k);
    sum01k = 31'(stage1.ve01k) + 31'(tz0k) - 31'(q10k);
    sum11k = 22'(stage1.ve11k) - q11k;

    next2 = '0;
    next2.state = stage1.state;
    next2.cut   = stage1.cut;
    next2.hk    = stage1.hk;
    next2.p0    = stage1.p0;
    next2.p1    = stage1.p1;
    next2.wz    = stage1.wz;
    rr00  = round_odd(wide_t'(sum00), 2, 4'd0, sum_over[0]);
    nrr01 = round_odd(wide_t'(sum01), 2, 4'd0, sum_over[1]);
    rr11  = round_odd(wide_t'(sum11), 2, 4'd0, sum_over[2]);
    s10s  = round_odd(wide_t'(sum10k), 2, 4'd0, sum_over[3]);
    r01s  = round_odd(wide_t'(sum01k), 2, 4'd0, sum_over[4]);
    s11s  = round_odd(wide_t'(sum11k), 2, 4'd0, s11_over);
    sum_over[5] = s11_over || q11k_big;
    next2.over  = {rh0_high || round_overflows(rh0_floor), rh1_high || round_overflows(rh1_floor), sum_over};
    next2.bad = stage1.bad || (|stage1.over);

    // S3 operands
    s3_a[0] = nrr01;        s3_b[0] = stage1.p0[0];          // k1
    s3_a[1] = nrr01;        s3_b[1] = stage1.p0[1];
    s3_a[2] = rr00;         s3_b[2] = stage1.p1[0];
    s3_a[3] = rr00;         s3_b[3] = stage1.p1[1];
    s3_a[4] = rr00;         s3_b[4] = rr11;                  // det
    s3_a[5] = nrr01;        s3_b[5] = nrr01;
    s3_a[6] = nrr01;        s3_b[6] = round19(rh1_floor);    // u0
    s3_a[7] = nrr01;        s3_b[7] = round19(rh0_floor);    // u1
    s3_a[8] = rr00;         s3_b[8] = s11s;                  // nz
    s3_a[9] = r01s;         s3_b[9] = s10s;
    s3_a[10] = rr11;        s3_b[10] = round19(rh0_floor);   // u0
    s3_a[11] = rr00;        s3_b[11] = round19(rh1_floor);   // u1
    s3_a[12] = rr11;        s3_b[12] = stage1.p0[0];         // k0
    s3_a[13] = nrr01;       s3_b[13] = stage1.p1[0];
    s3_a[14] = rr11;        s3_b[14] = stage1.p0[1];
    s3_a[15] = nrr01;       s3_b[15] = stage1.p1[1];
    s3_a[16] = rr11;        s3_b[16] = stage1.p0[2];
    s3_a[17] = nrr01;       s3_b[17] = stage1.p1[2];
    s3_a[18] = nrr01;       s3_b[18] = stage1.p0[2];         // k1 z
    s3_a[19] = rr00;        s3_b[19] = stage1.p1[2];
  end

  // SHARED ROUNDING UNITS
  // The sums of the multiplier pairs 12-13 to 22-23 are formed in the same format in S3, S4
  // and S5, so each pair has one adder and one rounding by a variable amount: the gain in S3,
  // the correction by the det exponent in S4, and for 12 to 17 the step in S5.
  always_comb begin
    logic [3:0] amount;
    logic signed [31:0] sum;

    for (int j = 0; j < 6; j++) begin
      if (phase_copy[12+2*j][2])
        amount = 4'd9;
      else if (phase_copy[12+2*j][0])
        amount = stage3.shift + 4'd1;
      else
        amount = stage4.shift;
      sum = 32'(product[12+2*j] >>> 5) + 32'(product[13+2*j] >>> 5);
      unit_value[j] = round_odd(wide_t'(sum), 1, amount, unit_over[j]);
    end
  end

  // z1 in S4 and r u in S5 share one more rounding by the det exponent
  op_t  exponent_value;
  logic exponent_over, exponent_negative;

  always_comb begin
    wide_t value;
    logic signed [31:0] sum;
    sum = 32'(product[10] >>> 5) + 32'(product[11] >>> 5);
    if (phase_copy[24][0])
      value = wide_t'(product[24]) >>> 9;
    else
      value = wide_t'(sum);
    exponent_value = round_odd(value, 1, phase_copy[24][0] ? stage3.shift : stage4.shift, exponent_over);
    exponent_negative = value[47];
  end

  // S3 DETERMINANT, GAIN, WEIGHTED RESIDUAL, ZZ NUMERATOR, LEADING ONE OF DET
  // The det of an update that passes the checks lies in [2^17, 2^29), so its exponent
  // plus 6 fits four bits. A smaller det refuses the update.
  always_comb begin
    logic signed [30:0] det;
    logic [11:0] lead;
    logic signed [31:0] k1w [2];
    logic signed [21:0] u0w, u1w;
    logic signed [21:0] nzw;
    logic [16:0] dm;
    logic [3:0] shift;
    op_t k0 [3], k1 [3];
    op_t nzs;
    logic det_small;

    det = 31'(product[4] >>> 5) - 31'(product[5] >>> 5);
    det_small = det[30] || !(|det[28:17]);
    for (int k = 0; k < 12; k++)
      lead[k] = det[17+k] && !(|(det[28:17] >> (k + 1)));
    shift = '0;
    dm = '0;
    for (int k = 1; k < 12; k++)
      if (lead[k]) shift = 4'(k);
    for (int k = 0; k < 12; k++)
      dm = dm | ({17{lead[k]}} & det[16+k -: 17]);

    k1w[0] = 32'(product[2] >>> 5) + 32'(product[0] >>> 5);
    k1w[1] = 32'(product[3] >>> 5) + 32'(product[1] >>> 5);
    // Half-up rounding as the carry into each sum
    u0w = 22'(product[10] >>> 15) + 22'(product[6] >>> 15) + 22'sd1;
    u1w = 22'(product[11] >>> 15) + 22'(product[7] >>> 15) + 22'sd1;
    nzw = 22'(product[8] >>> 14) - 22'(product[9] >>> 14);

    next3 = '0;
    next3.state = stage2.state;
    next3.cut   = stage2.cut;
    next3.hk    = stage2.hk;
    next3.dm    = dm;
    next3.p1z   = stage2.p1[2];
    next3.shift = shift;
    for (int i = 0; i < 3; i++) begin
      k0[i] = unit_value[i];
      next3.over[2*i] = unit_over[i];
    end
    k1[0] = round_odd(wide_t'(k1w[0]), 10, 4'd0, next3.over[1]);
    k1[1] = round_odd(wide_t'(k1w[1]), 10, 4'd0, next3.over[3]);
    k1[2] = unit_value[3];
    next3.over[5] = unit_over[3];
    next3.u0 = op_t'(u0w >>> 1);
    next3.u1 = op_t'(u1w >>> 1);
    nzs = round19(19'(nzw >>> 1));
    next3.over[6] = !fits18(wide_t'(u0w) >>> 1);
    next3.over[7] = !fits18(wide_t'(u1w) >>> 1);
    next3.over[8] = !fits19((wide_t'(nzw) >>> 1)) || round_overflows(19'(nzw >>> 1));
    next3.bad = stage2.bad || (|stage2.over) || det_small;

    // S4 operands
    s4_a[12] = k0[0]; s4_b[12] = stage2.p0[0];
    s4_a[13] = k1[0]; s4_b[13] = stage2.p1[0];
    s4_a[14] = k0[1]; s4_b[14] = stage2.p0[1];
    s4_a[15] = k1[1]; s4_b[15] = stage2.p1[1];
    s4_a[16] = k0[2]; s4_b[16] = stage2.p0[2];
    s4_a[17] = k1[2]; s4_b[17] = stage2.wz;
    s4_a[18] = k0[0]; s4_b[18] = stage2.p0[2];
    s4_a[19] = k1[0]; s4_b[19] = stage2.p1[2];
    s4_a[20] = k0[0]; s4_b[20] = stage2.p0[1];
    s4_a[21] = k1[0]; s4_b[21] = stage2.p1[1];
    s4_a[22] = k0[1]; s4_b[22] = stage2.p0[2];
    s4_a[23] = k1[1]; s4_b[23] = stage2.p1[2];
    s4_a[24] = nzs;   s4_b[24] = stage2.state.czz;
  end

  // S4 RECIPROCAL, CORRECTION
  logic [16:0] recip_base;
  logic [15:0] recip_slope;

  // The index is gated by the phase, so that synthesis cannot take the stage register into
  // the table as a ROM address, which would put the table at the end of S3.
  lane_recip_table u_recip_table (
    .index (stage3.dm[16:11] & {6{phase_copy[25][0]}}),
    .base  (recip_base),
    .slope (recip_slope)
  );

  always_comb begin
    recip_a = op_t'({2'b0, recip_slope});
    recip_b = op_t'({7'b0, stage3.dm[10:0]});
  end

  always_comb begin
    op_t z1n, inv;

    next4 = '0;
    next4.state = stage3.state;
    next4.cut   = stage3.cut;
    next4.hk    = stage3.hk;
    next4.shift = stage3.shift;
    for (int k = 0; k < 6; k++)
      next4.over[k] = unit_over[k];
    z1n = exponent_value;
    next4.over[6] = exponent_over;
    next4.bad = stage3.bad || (|stage3.over);

    // base - round(slope fraction / 2^15) as one subtraction
    inv = op_t'(({1'b0, recip_base, 1'b0, 14'h3fff} - 33'(product[25][27:0])) >>> 15);

    // S5 operands
    s5_a[10] = stage3.u0; s5_b[10] = '0;
    s5_a[11] = stage3.u1; s5_b[11] = '0;
    for (int k = 12; k < 18; k++) begin
      s5_a[k] = (k % 2 == 0) ? stage3.u0 : stage3.u1;
      s5_b[k] = '0;
    end
    s5_b[17] = stage3.p1z;
    s5_a[18] = unit_value[3]; s5_b[18] = inv;     // xz
    s5_a[19] = unit_value[5]; s5_b[19] = inv;     // yz
    s5_a[20] = unit_value[0]; s5_b[20] = inv;     // xx
    s5_a[21] = unit_value[4]; s5_b[21] = inv;     // xy
    s5_a[22] = unit_value[1]; s5_b[22] = inv;     // yy
    s5_a[23] = unit_value[2]; s5_b[23] = inv;     // zz
    s5_a[24] = z1n;           s5_b[24] = inv;
    s5_a[25] = op_t'({4'b0, stage3.cut}); s5_b[25] = op_t'({1'b0, stage3.dm});
  end

  // S5 STEP, CHI-SQUARE, CORRECTED COVARIANCE IN THE OLD SCALE
  always_comb begin
    op_t rtun;
    logic rtun_over;
    lane_state_t s;

    s = stage4.state;
    next5 = '0;
    next5.state  = s;
    next5.cut_dm = 32'(({18'b0, stage4.cut} <<< 17) + 32'(product[25]));
    for (int i = 0; i < 3; i++)
      next5.over[i] = unit_over[i];
    rtun = exponent_value;
    rtun_over = exponent_over;
    // The increment saturates symmetrically, so its most negative value counts as over
    rtun_over = rtun_over || rtun == -18'sd131072;
    if (rtun_over)
      rtun = saturate18(exponent_negative);
    next5.rtun = rtun;
    next5.chi2_over = rtun_over;
    next5.cpt[0] = 29'((29'(s.cxx) <<< 7) - 29'(product[20] >>> 8));
    next5.cpt[1] = 29'((29'(s.cxy) <<< 7) - 29'(product[21] >>> 8));
    next5.cpt[2] = 29'((29'(s.cyy) <<< 7) - 29'(product[22] >>> 8));
    next5.cpx[0] = 33'((33'(s.cxz) <<< 12) - 33'(product[18] >>> 3));
    next5.cpx[1] = 33'((33'(s.cyz) <<< 12) - 33'(product[19] >>> 3));
    next5.cpz = 41'(((41'(product[24]) <<< 4) >>> {stage4.hk, 1'b0}) - (41'(product[23]) <<< 2));
    next5.bad = stage4.bad || (|stage4.over);

    // S6 operands, y on 22 after yy and z on 21
    s6_a[20] = unit_value[0];
    s6_a[21] = unit_value[2];
    s6_a[22] = unit_value[1];
    s6_a[23] = rtun[17] ? '0 : rtun;
  end

  // S6 DECISION, NEW POSITION, RENORMALIZED COVARIANCE
  // Shift of each block, floor((msb0 - msb) / 2) from pairs of bits, -1 above the top pair
  function automatic logic signed [4:0] block_shift(input logic [40:0] value, input int top, input int pairs);
    logic signed [4:0] shift;
    shift = 5'(pairs);
    for (int k = pairs - 1; k >= 0; k--)
      if (|value[top-2*k -: 2]) shift = 5'(k);
    if (|(value >> (top + 1))) shift = -5'sd1;
    return shift;
  endfunction

  // Saturating round to odd of value >> (base + amount + 1)
  function automatic op_t renormalize(input wide_t value, input int base, input logic [4:0] amount);
    op_t floored;
    logic sticky;
    floored = op_t'((value >>> (base + 1)) >>> amount);
    sticky = low_any(value, base + 1, amount);
    if (high_differs(value, base + 18, amount) || (floored == -18'sd131072 && !sticky))
      return saturate18(value[47]);
    return floored | op_t'(sticky);
  endfunction

  always_comb begin
    logic signed [25:0] x_new, y_new;   // |step| <= 2^22
    logic signed [37:0] z_new;
    logic signed [23:0] step_x, step_y;
    prod_t step_z;
    logic [17:0] chi2;
    logic [40:0] transverse, zz;
    logic signed [6:0] a, b, sa, sb, limit_a, limit_b;
    logic [4:0] amount_t, amount_x, amount_z;
    logic bad;
    lane_state_t s;

    s = stage5.state;
    a = 7'(s.scale_t);
    b = 7'(s.scale_z);
    bad = stage5.bad || (|stage5.over);

    // x + round(step) as one adder, (2x + 1 + floor(2 step)) / 2
    step_x = 24'(product[20] >>> 12) >>> (4'd15 - a[3:0]);
    step_y = 24'(product[22] >>> 12) >>> (4'd15 - a[3:0]);
    step_z = product[21] >>> (5'd27 - b[4:0]);
    x_new = (26'($signed({s.x, 1'b1})) + 26'(step_x)) >>> 1;
    y_new = (26'($signed({s.y, 1'b1})) + 26'(step_y)) >>> 1;
    z_new = (38'($signed({s.z, 1'b1})) + 38'(step_z)) >>> 1;
    if (!fits_symmetric(38'(x_new), 18)) x_new = x_new[25] ? -26'sd131071 : 26'sd131071;
    if (!fits_symmetric(38'(y_new), 18)) y_new = y_new[25] ? -26'sd131071 : 26'sd131071;
    if (!fits_symmetric(z_new, 22)) z_new = z_new[37] ? -38'sd2097151 : 38'sd2097151;

    // The leading one of the larger transverse diagonal is that of the OR of the positive ones
    transverse = {12'b0, (stage5.cpt[0][28] ? 29'b0 : stage5.cpt[0]) | (stage5.cpt[2][28] ? 29'b0 : stage5.cpt[2])};
    zz = stage5.cpz[40] ? '0 : stage5.cpz;
    if (!(|transverse) || !(|zz)) bad = 1'b1;

    sa = 7'(block_shift(transverse, 23, 1));
    sb = 7'(block_shift(zz, 33, 8));
    limit_a = (a < 7'sd1) ? a : 7'sd1;
    limit_b = (b < 7'sd8) ? b : 7'sd8;
    sa = (sa > limit_a) ? limit_a : sa;
    sb = (sb > limit_b) ? limit_b : sb;

    state_next = s;
    state_next.x   = 18'(x_new);
    state_next.y   = 18'(y_new);
    state_next.z   = 22'(z_new);
    // Shift amounts over their own ranges, sa in [-1, 1] and sb in [-1, 8]
    amount_t = {2'b0, 2'(7'sd1 - sa), 1'b0};
    amount_x = {1'b0, 4'(7'sd9 - sa - sb)};
    amount_z = {4'(7'sd8 - sb), 1'b0};
    state_next.cxx = renormalize(wide_t'($signed(stage5.cpt[0])), 4, amount_t);
    state_next.cxy = renormalize(wide_t'($signed(stage5.cpt[1])), 4, amount_t);
    state_next.cyy = renormalize(wide_t'($signed(stage5.cpt[2])), 4, amount_t);
    state_next.cxz = renormalize(wide_t'($signed(stage5.cpx[0])), 2, amount_x);
    state_next.cyz = renormalize(wide_t'($signed(stage5.cpx[1])), 2, amount_x);
    state_next.czz = renormalize(wide_t'($signed(stage5.cpz)), 0, amount_z);
    state_next.scale_t = 5'(a - sa);
    state_next.scale_z = 5'(b - sb);

    // rtun 2^15 <= cut_dm for an integer rtun
    accepted_next = !bad && stage5.rtun <= $signed({1'b0, stage5.cut_dm[31:15]});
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
