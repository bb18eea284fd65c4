// Track unpack and linearization of one input group, one track per clock.
module unpack
  import vtx_pkg::*;
  import lane_fmt_pkg::*;
  import restable_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Tracks from the event builder
  input  logic               in_valid,
  input  logic [SLOT_W-1:0]  in_slot,
  input  logic [TRK_W-1:0]   in_trk,
  input  track_word_t        in_word,

  // Resolution table, data two clocks after the request
  output logic               tbl_en,
  output logic [BIN_W-1:0]   tbl_addr,
  input  res_v_t             tbl_v,
  input  logic               tbl_double,

  // Track store and histogram
  output logic               out_valid,
  output track_rec_t         out_rec,
  output logic               out_ecc    // V entry had an uncorrectable error
);

  // TYPES
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TRK_W-1:0]  trk;
    track_word_t       word;
  } track_t;

  // HISTOGRAM WEIGHT
  // k |qinvpt| <= 2^15 is |qinvpt| <= floor(2^15 / k), so the weight is the largest k that
  // passes, the bounds falling with k. A negative value is kept as its ones' complement, which
  // must then be below the bound. The comparisons are written bit by bit, because as subtractions
  // they became fifteen carry chains.
  function automatic logic at_most(logic [15:0] value, logic [16:0] bound);
    logic above;
    above = 1'b0;
    for (int i = 0; i < 16; i++)
      above = bound[i] ? value[i] && above : value[i] || above;
    return bound[16] || !above;
  endfunction

  function automatic logic [3:0] weight_of(logic [15:0] folded, logic negative);
    logic [3:0] weight;
    weight = '0;
    for (int k = 1; k <= 15; k++)
      if (at_most(folded, 17'(32768 / k) - 17'(negative))) weight = 4'(k);
    return weight;
  endfunction

  // PIPELINE REGISTERS
  logic               valid_0, valid_1, valid_2, valid_3, valid_4, valid_5, valid_6;
  track_t             track_0, track_1, track_2, track_3, track_4, track_5, track_6;
  logic [15:0]        folded_1;
  logic               negative_1;
  logic [3:0]         weight_2, weight_3, weight_4, weight_5, weight_6;
  logic [1:0]         quadrant_1, quadrant_2, quadrant_3;
  logic               upper_1, upper_2, upper_3;
  logic [3:0]         offset_1;
  logic [15:0]        sin_base_1;
  logic [16:0]        cos_base_1;
  logic signed [11:0] sin_delta_1, cos_delta_1;
  logic [2:0]         sin_correction_1, cos_correction_1;
  logic signed [17:0] sin_start_2, cos_start_2;
  logic signed [16:0] sin_rise_2, cos_rise_2;
  logic signed [17:0] octant_sin_3, octant_cos_3;
  logic signed [17:0] sin_4, sin_5, sin_6;
  logic signed [17:0] cos_4, cos_5, cos_6;
  logic signed [33:0] cot_cos_5, cot_sin_5;
  logic signed [17:0] cot_cos_6, cot_sin_6;

  // OCTANT TABLE
  // A line per 16 bins and a 3-bit correction per bin rebuild the model's table exactly.
  logic [9:0]         quarter_0;
  logic [8:0]         octant_index_0;
  logic [15:0]        sin_base_0;
  logic [16:0]        cos_base_0;
  logic signed [11:0] sin_delta_0, cos_delta_0;
  logic [2:0]         sin_correction_0, cos_correction_0;

  assign quarter_0      = track_0.word.phi0[13:4];
  assign octant_index_0 = quarter_0[9] ? ~quarter_0[8:0] : quarter_0[8:0];

  unpack_sincos u_sincos (
    .index          (octant_index_0),
    .sin_base       (sin_base_0),
    .cos_base       (cos_base_0),
    .sin_delta      (sin_delta_0),
    .cos_delta      (cos_delta_0),
    .sin_correction (sin_correction_0),
    .cos_correction (cos_correction_0)
  );

  // QUADRANT
  // The quadrants give (sin, cos), (cos, -sin), (-sin, -cos) and (-cos, sin) of the folded
  // octant. Each output is one octant value, chosen and negated as ones' complement plus one,
  // so that the choice and the inversion share the LUT in front of the carry chain.
  logic               swap_3;
  logic               sin_negative_3, cos_negative_3;
  logic signed [17:0] sin_3, cos_3;

  assign swap_3         = upper_3 ^ quadrant_3[0];
  assign sin_negative_3 = quadrant_3[1];
  assign cos_negative_3 = quadrant_3[1] ^ quadrant_3[0];
  assign sin_3 = ((swap_3 ? octant_cos_3 : octant_sin_3) ^ {18{sin_negative_3}}) + 18'(sin_negative_3);
  assign cos_3 = ((swap_3 ? octant_sin_3 : octant_cos_3) ^ {18{cos_negative_3}}) + 18'(cos_negative_3);

  // COT PRODUCTS
  // The rounded products stay within 2^16 in magnitude, so they never saturate.
  logic signed [33:0] cot_cos_round_5, cot_sin_round_5;

  assign cot_cos_round_5 = cot_cos_5 + 34'sd16384;
  assign cot_sin_round_5 = cot_sin_5 + 34'sd16384;

  // STAGES
  always_ff @(posedge clk) begin
    track_0 <= '{slot: in_slot, trk: in_trk, word: in_word};

    track_1          <= track_0;
    folded_1         <= track_0.word.qinvpt ^ {16{track_0.word.qinvpt[15]}};
    negative_1       <= track_0.word.qinvpt[15];
    quadrant_1       <= track_0.word.phi0[15:14];
    upper_1          <= quarter_0[9];
    offset_1         <= octant_index_0[3:0];
    sin_base_1       <= sin_base_0;
    cos_base_1       <= cos_base_0;
    sin_delta_1      <= sin_delta_0;
    cos_delta_1      <= cos_delta_0;
    sin_correction_1 <= sin_correction_0;
    cos_correction_1 <= cos_correction_0;

    track_2     <= track_1;
    weight_2    <= weight_of(folded_1, negative_1);
    quadrant_2  <= quadrant_1;
    upper_2     <= upper_1;
    sin_start_2 <= 18'(sin_base_1) + 18'(sin_correction_1);
    cos_start_2 <= 18'(cos_base_1) + 18'(cos_correction_1);
    sin_rise_2  <= sin_delta_1 * $signed({1'b0, offset_1});
    cos_rise_2  <= cos_delta_1 * $signed({1'b0, offset_1});

    track_3      <= track_2;
    weight_3     <= weight_2;
    quadrant_3   <= quadrant_2;
    upper_3      <= upper_2;
    octant_sin_3 <= sin_start_2 + 18'(sin_rise_2 >>> 4);
    octant_cos_3 <= cos_start_2 + 18'(cos_rise_2 >>> 4);

    track_4  <= track_3;
    weight_4 <= weight_3;
    sin_4    <= sin_3;
    cos_4    <= cos_3;

    track_5   <= track_4;
    weight_5  <= weight_4;
    sin_5     <= sin_4;
    cos_5     <= cos_4;
    cot_cos_5 <= track_4.word.cot * cos_4;
    cot_sin_5 <= track_4.word.cot * sin_4;

    track_6   <= track_5;
    weight_6  <= weight_5;
    sin_6     <= sin_5;
    cos_6     <= cos_5;
    cot_cos_6 <= 18'(cot_cos_round_5 >>> 15);
    cot_sin_6 <= 18'(cot_sin_round_5 >>> 15);
  end

  always_ff @(posedge clk)
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end

  // TABLE READ
  // Issued from stage 4 so that the entry arrives with stage 6.
  assign tbl_en   = valid_4;
  assign tbl_addr = track_4.word.rbin;

  // RECORD
  always_comb begin
    out_rec             = '0;
    out_rec.slot        = track_6.slot;
    out_rec.trk         = track_6.trk;
    out_rec.upd.m0      = M0_W'(track_6.word.d0) <<< 3;
    out_rec.upd.m1      = (M1_W'(track_6.word.z0) <<< 5) + (M1_W'(track_6.word.z0) <<< 3);
    out_rec.upd.sin_phi = sin_6;
    out_rec.upd.cos_phi = cos_6;
    out_rec.upd.cot_cos = cot_cos_6;
    out_rec.upd.cot_sin = cot_sin_6;
    out_rec.upd.v00     = tbl_v.v00;
    out_rec.upd.v01     = tbl_v.v01;
    out_rec.upd.v11     = tbl_v.v11;
    out_rec.upd.v_exp0  = tbl_v.v_exp0;
    out_rec.upd.v_exp1  = tbl_v.v_exp1;
    out_rec.z0          = track_6.word.z0;
    out_rec.weight      = weight_6;
    out_rec.qinvpt      = track_6.word.qinvpt;
    out_rec.phi0        = track_6.word.phi0;
    out_rec.cot         = track_6.word.cot;
    out_rec.rbin        = track_6.word.rbin;
  end

  assign out_valid = valid_6;
  assign out_ecc   = valid_6 & tbl_double;

endmodule
