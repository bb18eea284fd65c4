// Momentum smoother, one reported track every second core clock.
module smoother
  import vtx_pkg::*;
  import lane_fmt_pkg::*;
  import restable_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Tracks to smooth
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [SLOT_W-1:0]        in_slot,
  input  logic [TRK_W-1:0]         in_trk,

  // Final position of the reporting vertex, held while its tracks are in flight
  input  logic signed [POS_W-1:0]   x,
  input  logic signed [POS_W-1:0]   y,
  input  logic signed [POS_Z_W-1:0] z,

  // Track store read port
  output logic                     ts_valid,
  input  logic                     ts_ready,
  output logic [SLOT_W-1:0]        ts_slot,
  output logic [TRK_W-1:0]         ts_trk,
  input  logic                     ts_rsp_valid,   // two clocks after the transfer
  input  track_rec_t               ts_rsp,
  input  logic                     ts_rsp_bad,

  // Resolution table, G two clocks after g_en
  output logic                     g_en,
  output logic [BIN_W-1:0]         g_addr,
  input  res_g_t                   g_data,
  input  logic                     g_double,

  // Momentum entries, in request order
  output logic                     out_valid,
  output logic [47:0]              out_entry,
  output logic                     out_bad
);

  // Sums of the saturating fields. |G r| < 2^34, so two terms and the track value fit 37 bits.
  localparam int WIDE = 37;

  typedef logic signed [WIDE-1:0] wide_t;

  // Symmetric saturation to 18 bits, tested on the upper bits to keep a carry chain out of it
  function automatic logic signed [17:0] saturate18(logic signed [24:0] value);
    if (value[24:17] == '0 || (value[24:17] == '1 && value[16:0] != '0)) return value[17:0];
    return value[24] ? -18'sd131071 : 18'sd131071;
  endfunction

  // REQUESTS
  // Every stage below holds a track for two clocks and shares its hardware between them, so a
  // transfer blocks the next clock.
  logic gap;

  assign ts_valid = in_valid && !gap;
  assign ts_slot  = in_slot;
  assign ts_trk   = in_trk;
  assign in_ready = ts_ready && !gap;

  always_ff @(posedge clk)
    if (rst) gap <= 1'b0;
    else gap <= ts_valid && ts_ready;

  // G READ
  assign g_en   = ts_rsp_valid;
  assign g_addr = ts_rsp.rbin;

  // VALID PER CLOCK
  // valid[n] marks the clock n after the track store response.
  logic [6:1] valid;

  always_ff @(posedge clk)
    if (rst) valid <= '0;
    else valid <= {valid[5:1], ts_rsp_valid};

  // TRACK
  // The rounding halves of the output shifts (2^5 and 2^7) are added here to the track values,
  // which enter the sums shifted by 4, so the output stage only truncates.
  logic signed [H_W-1:0]    sin_1, cos_1, cot_cos_1, cot_sin_1;
  logic signed [M0_W-1:0]   m0_1;
  logic signed [M1_W-1:0]   m1_1;
  logic signed [16:0]       qinvpt_1, cot_1;
  logic [15:0]              phi_1;
  logic [TRK_W-1:0]         trk_1;
  logic                     bad_1;

  always_ff @(posedge clk)
    if (ts_rsp_valid) begin
      sin_1     <= ts_rsp.upd.sin_phi;
      cos_1     <= ts_rsp.upd.cos_phi;
      cot_cos_1 <= ts_rsp.upd.cot_cos;
      cot_sin_1 <= ts_rsp.upd.cot_sin;
      m0_1      <= ts_rsp.upd.m0;
      m1_1      <= ts_rsp.upd.m1;
      qinvpt_1  <= 17'(ts_rsp.qinvpt) + 17'sd2;
      phi_1     <= ts_rsp.phi0 + 16'd2;
      cot_1     <= 17'(ts_rsp.cot) + 17'sd8;
      trk_1     <= ts_rsp.trk;
      bad_1     <= ts_rsp_bad;
    end

  // H X
  // The two products of a row are summed in the clock of the multipliers.
  logic signed [36:0] hx0, hx1_negated;
  logic signed [23:0] z_offset;                            // z - m1

  always_ff @(posedge clk) begin
    hx0         <= 37'(sin_1 * x) - 37'(cos_1 * y);
    hx1_negated <= 37'(cot_cos_1 * x) + 37'(cot_sin_1 * y);
    z_offset    <= 24'(z) - 24'(m1_1);
  end

  // RESIDUALS
  // res0 = round(hx0 / 2^16) - m0. For res1 the sum cc x + cs y is rounded instead of its
  // negation, so the half is 2^12 - 1 and the carry is taken when the low 13 bits exceed 2^12.
  logic signed [24:0] res0_wide, res1_wide;
  logic               res1_carry;
  logic signed [17:0] res0, res1;

  always_comb begin
    res1_carry  = hx1_negated[12] && hx1_negated[11:0] != '0;
    res0_wide   = 25'(hx0 >>> 16) + 25'(hx0[15]) - 25'(m0_1);
    res1_wide   = 25'(z_offset) - 25'(hx1_negated >>> 13) - 25'(res1_carry);
  end

  // GAIN AND TRACK FOR THE SUMS
  logic signed [17:0] gain_mantissa [6];
  logic [4:0]         gain_shift [6];
  logic [4:0]         shift_second [3];
  logic signed [16:0] qinvpt_3, cot_3;
  logic [15:0]        phi_3;
  logic [TRK_W-1:0]   trk_3;
  logic               bad_3;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      res0     <= saturate18(res0_wide);
      res1     <= saturate18(res1_wide);
      qinvpt_3 <= qinvpt_1;
      phi_3    <= phi_1;
      cot_3    <= cot_1;
      trk_3    <= trk_1;
      bad_3    <= bad_1 | g_double;
      for (int i = 0; i < 6; i++) begin
        gain_mantissa[i] <= g_data[i].mantissa;
        gain_shift[i]    <= g_data[i].shift;
      end
    end
    if (valid[4])
      for (int i = 0; i < 3; i++) shift_second[i] <= gain_shift[2*i+1];
  end

  // GAIN PRODUCTS
  // Three multipliers take the d0 column in the first clock and the z0 column in the second.
  logic signed [17:0] mul_gain [3];
  logic signed [17:0] mul_res;
  logic signed [35:0] product [3];

  always_comb begin
    mul_res = valid[4] ? res1 : res0;
    for (int i = 0; i < 3; i++) mul_gain[i] = valid[4] ? gain_mantissa[2*i+1] : gain_mantissa[2*i];
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++) product[i] <= mul_gain[i] * mul_res;

  // SHIFTED TERMS
  // A term is round(product / 2^k), taken as floor(2 product / 2^k) halved with its low bit as
  // the carry into the sum.
  logic [4:0]  shift [3];
  logic [36:0] doubled [3];
  wide_t       term [3];
  logic [2:0]  term_carry;

  always_comb
    for (int i = 0; i < 3; i++) begin
      shift[i]      = valid[5] ? shift_second[i] : gain_shift[2*i];
      doubled[i]    = 37'($signed({product[i], 1'b0}) >>> shift[i]);
      term[i]       = wide_t'($signed(doubled[i][36:1]));
      term_carry[i] = doubled[i][0];
    end

  // SUMS
  wide_t              first_qinvpt, first_cot, sum_qinvpt, sum_cot;
  logic [19:0]        first_phi, sum_phi;
  logic [TRK_W-1:0]   trk_5;
  logic               bad_5;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      first_qinvpt <= (wide_t'(qinvpt_3) <<< 4) + term[0] + wide_t'(term_carry[0]);
      first_phi    <= {phi_3, 4'b0} + term[1][19:0] + 20'(term_carry[1]);
      first_cot    <= (wide_t'(cot_3) <<< 4) + term[2] + wide_t'(term_carry[2]);
      trk_5        <= trk_3;
      bad_5        <= bad_3;
    end
    if (valid[5]) begin
      sum_qinvpt <= first_qinvpt + term[0] + wide_t'(term_carry[0]);
      sum_phi    <= first_phi + term[1][19:0] + 20'(term_carry[1]);
      sum_cot    <= first_cot + term[2] + wide_t'(term_carry[2]);
    end
  end

  // ENTRY
  logic signed [13:0] qinvpt_out;
  logic signed [11:0] cot_out;

  always_comb begin
    if (sum_qinvpt[WIDE-1:19] == '0 || sum_qinvpt[WIDE-1:19] == '1) qinvpt_out = sum_qinvpt[19:6];
    else qinvpt_out = sum_qinvpt[WIDE-1] ? -14'sd8192 : 14'sd8191;
    if (sum_cot[WIDE-1:19] == '0 || sum_cot[WIDE-1:19] == '1) cot_out = sum_cot[19:8];
    else cot_out = sum_cot[WIDE-1] ? -12'sd2048 : 12'sd2047;
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= valid[6];
    out_entry <= {trk_5, qinvpt_out, sum_phi[19:6], cot_out};
    out_bad   <= bad_5;
  end

  // Only the direction, offsets, angles and gain of the track record are used here
  logic unused;
  assign unused = ^{ts_rsp.slot, ts_rsp.z0, ts_rsp.weight, ts_rsp.upd.v00, ts_rsp.upd.v01,
                    ts_rsp.upd.v11, ts_rsp.upd.v_exp0, ts_rsp.upd.v_exp1, ts_rsp.upd.cut,
                    sum_phi[5:0], sum_qinvpt[5:0], sum_cot[7:0]};

endmodule
