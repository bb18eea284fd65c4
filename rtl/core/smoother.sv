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

  localparam int WIDE = 40;

  typedef logic signed [WIDE-1:0] wide_t;

  // ARITHMETIC
  function automatic wide_t round_shift(wide_t value, logic [4:0] k);
    wide_t half;
    half = (k == 5'd0) ? '0 : (wide_t'(1) <<< (k - 5'd1));
    return (value + half) >>> k;
  endfunction

  function automatic logic signed [17:0] saturate18(wide_t value);
    if (value > wide_t'(131071)) return 18'sd131071;
    if (value < -wide_t'(131071)) return -18'sd131071;
    return value[17:0];
  endfunction

  // REQUESTS
  // The G stage takes two clocks per track, so a transfer blocks the next clock.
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

  // STAGE 1 TRACK
  logic                       v1;
  logic                       bad1;
  track_rec_t                 rec1;

  always_ff @(posedge clk) begin
    if (rst) v1 <= 1'b0;
    else v1 <= ts_rsp_valid;
    rec1 <= ts_rsp;
    bad1 <= ts_rsp_bad;
  end

  // STAGE 2 H X PRODUCTS
  logic                       v2;
  logic                       bad2;
  track_rec_t                 rec2;
  logic signed [35:0]         sin_x, cos_y, cc_x, cs_y;

  always_ff @(posedge clk) begin
    if (rst) v2 <= 1'b0;
    else v2 <= v1;
    rec2  <= rec1;
    bad2  <= bad1;
    sin_x <= rec1.upd.sin_phi * x;
    cos_y <= rec1.upd.cos_phi * y;
    cc_x  <= rec1.upd.cot_cos * x;
    cs_y  <= rec1.upd.cot_sin * y;
  end

  // STAGE 3 RESIDUALS
  logic                       v3;
  logic                       bad3;
  track_rec_t                 rec3;
  logic signed [17:0]         res0, res1;
  res_g_t                     gain3;
  wide_t                      hx0, hx1, r0, r1;

  always_comb begin
    hx0 = wide_t'(sin_x) - wide_t'(cos_y);
    hx1 = -(wide_t'(cc_x) + wide_t'(cs_y));
    r0  = hx0 - (wide_t'(rec2.upd.m0) <<< 16);
    r1  = hx1 + ((wide_t'(z) - wide_t'(rec2.upd.m1)) <<< 13);
  end

  always_ff @(posedge clk) begin
    if (rst) v3 <= 1'b0;
    else v3 <= v2;
    rec3  <= rec2;
    bad3  <= bad2 | g_double;
    res0  <= saturate18(round_shift(r0, 5'd16));
    res1  <= saturate18(round_shift(r1, 5'd13));
    gain3 <= g_data;
  end

  // STAGES 4 AND 5 GAIN PRODUCTS
  // Three multipliers take the d0 column in stage 4 and the z0 column in stage 5. Stage 4 and
  // stage 5 never hold a track at the same time because tracks arrive two clocks apart.
  logic                       v4, v5;
  logic                       bad4, bad5;
  track_rec_t                 rec4, rec5;
  logic signed [17:0]         res1_4;
  res_g_t                     gain4, gain5;
  logic signed [35:0]         col0 [3];
  logic signed [35:0]         col1 [3];
  logic signed [35:0]         product [3];
  logic signed [17:0]         mul_a [3];
  logic signed [17:0]         mul_b;

  always_comb begin
    mul_b = v4 ? res1_4 : res0;
    for (int i = 0; i < 3; i++) mul_a[i] = v4 ? gain4[2*i+1].mantissa : gain3[2*i].mantissa;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) product[i] <= mul_a[i] * mul_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v4 <= 1'b0;
      v5 <= 1'b0;
    end else begin
      v4 <= v3;
      v5 <= v4;
    end
    rec4   <= rec3;
    bad4   <= bad3;
    res1_4 <= res1;
    gain4  <= gain3;
    rec5   <= rec4;
    bad5   <= bad4;
    gain5  <= gain4;
    if (v4) for (int i = 0; i < 3; i++) col0[i] <= product[i];
  end

  always_comb
    for (int i = 0; i < 3; i++) col1[i] = product[i];

  // STAGE 6 SUMS
  logic                       v6;
  logic                       bad6;
  logic [TRK_W-1:0]           trk6;
  wide_t                      sum [3];
  wide_t                      base [3];

  always_comb begin
    base[0] = wide_t'(rec5.qinvpt) <<< 4;
    base[1] = wide_t'($signed(rec5.phi0)) <<< 4;
    base[2] = wide_t'(rec5.cot) <<< 4;
  end

  always_ff @(posedge clk) begin
    if (rst) v6 <= 1'b0;
    else v6 <= v5;
    trk6 <= rec5.trk;
    bad6 <= bad5;
    for (int i = 0; i < 3; i++)
      sum[i] <= base[i] + round_shift(wide_t'(col0[i]), gain5[2*i].shift)
                        + round_shift(wide_t'(col1[i]), gain5[2*i+1].shift);
  end

  // STAGE 7 ENTRY
  wide_t qinvpt_round, phi_round, cot_round;
  logic signed [13:0] qinvpt_out;
  logic signed [11:0] cot_out;

  always_comb begin
    qinvpt_round = round_shift(sum[0], 5'd6);
    phi_round    = round_shift(sum[1], 5'd6);
    cot_round    = round_shift(sum[2], 5'd8);
    if (qinvpt_round > wide_t'(8191)) qinvpt_out = 14'sd8191;
    else if (qinvpt_round < -wide_t'(8192)) qinvpt_out = -14'sd8192;
    else qinvpt_out = qinvpt_round[13:0];
    if (cot_round > wide_t'(2047)) cot_out = 12'sd2047;
    else if (cot_round < -wide_t'(2048)) cot_out = -12'sd2048;
    else cot_out = cot_round[11:0];
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= v6;
    out_entry <= {trk6, qinvpt_out, phi_round[13:0], cot_out};
    out_bad   <= bad6;
  end

  // Rounding drops the low bits of the sums and of the phi sum above bit 13 by design
  logic unused;
  assign unused = ^{qinvpt_round, phi_round, cot_round, rec5.slot, rec5.upd, rec5.z0, rec5.weight,
                    rec5.rbin, gain5, rec3.trk, sum[0][WIDE-1:WIDE-1]};

endmodule
