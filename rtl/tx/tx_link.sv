// Bonded output link: word FIFO from the core and eight lanes on tx_clk.
module tx_link #(
  parameter int ADDR_W = 9
) (
  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  w_valid,
  output logic                  w_ready,
  input  logic [65:0]           w_data,      // kind (0 data, 1 start, 2 end), word
  output logic                  down,        // transmit side in reset
  output logic [7:0]            inflight,    // words written and not yet taken by the encoders
  input  logic                  scrub_en,
  output logic                  scrub_sweep_done,
  output logic                  scrub_single,
  output logic                  err_double,
  output logic [ADDR_W-1:0]     err_addr,

  // TRANSMIT SIDE
  input  logic                  tx_clk,
  input  logic                  tx_rst,
  output logic [1:0][3:0][3:0]  data,        // group, lane, bits for the ODDRX2F
  output logic                  word_taken   // a packet word left for the encoders
);

  localparam logic [7:0] K28_5 = 8'hBC;

  // RESETS
  // Either side's reset empties the FIFO on both sides.
  logic tx_rst_core;
  logic core_rst_tx;
  logic w_flush;
  logic r_flush;

  rst_sync u_tx_rst_core (.clk(core_clk), .rst_in(tx_rst), .rst_out(tx_rst_core));
  rst_sync u_core_rst_tx (.clk(tx_clk), .rst_in(core_rst), .rst_out(core_rst_tx));

  assign down    = tx_rst_core;
  assign w_flush = core_rst | tx_rst_core;
  assign r_flush = tx_rst | core_rst_tx;

  // WORD FIFO
  // Distributed RAM written on core_clk and read asynchronously on tx_clk, behind the Gray
  // pointers. Inside a packet the formatter writes faster than the lanes read, so the FIFO
  // fills and holds it back.
  logic [65:0] words [16];
  logic [4:0]  w_ptr, w_gray, r_ptr, r_gray;
  logic [4:0]  r_ptr_core, w_ptr_tx;
  logic [4:0]  unused_r_gray, unused_w_gray;
  logic        push;

  assign push    = w_valid && w_ready;
  assign w_ready = !w_flush && (w_ptr - r_ptr_core) != 5'd16;

  always_ff @(posedge core_clk)
    if (push) words[w_ptr[3:0]] <= w_data;

  always_ff @(posedge core_clk or posedge w_flush)
    if (w_flush) begin
      w_ptr  <= '0;
      w_gray <= '0;
    end else if (push) begin
      w_ptr  <= w_ptr + 1'b1;
      w_gray <= (w_ptr + 1'b1) ^ ((w_ptr + 1'b1) >> 1);
    end

  sync_gray #(.WIDTH(5)) u_r_ptr_sync (
    .dst_clk (core_clk), .dst_rst (w_flush),
    .gray_in (r_gray), .gray_out (unused_r_gray), .binary_out (r_ptr_core)
  );

  sync_gray #(.WIDTH(5)) u_w_ptr_sync (
    .dst_clk (tx_clk), .dst_rst (r_flush),
    .gray_in (w_gray), .gray_out (unused_w_gray), .binary_out (w_ptr_tx)
  );

  assign inflight = 8'(w_ptr - r_ptr_core);

  // SYMBOL TIMING
  // Each pair of lanes shares one encoder. The early lane of a pair is encoded in phases 3 and
  // 0 and the late lane in phases 4 and 1, so the word is fetched in phases 2 and 4.
  logic [2:0] phase;
  logic       fetch;
  logic       take;
  logic       early;
  logic       late;
  logic [4:0] r_ahead;      // r_ptr + 1
  logic [1:0] kind;

  always_ff @(posedge tx_clk)
    if (tx_rst) phase <= '0;
    else phase <= (phase == 3'd4) ? 3'd0 : phase + 1'b1;

  assign fetch      = phase == 3'd2 || phase == 3'd4;
  assign early      = phase == 3'd3 || phase == 3'd0;
  assign late       = phase == 3'd4 || phase == 3'd1;
  // A start word is taken only once the word behind it is visible too. The pointer of the next
  // word may cross a tx_clk later than its own, and the formatter writes the start word and
  // its next two data words in consecutive core clocks, so a packet never waits for a word.
  assign take       = fetch && !r_flush && r_ptr != w_ptr_tx && (kind != 2'd1 || r_ahead != w_ptr_tx);
  assign word_taken = take;

  always_ff @(posedge tx_clk or posedge r_flush)
    if (r_flush) begin
      r_ptr   <= '0;
      r_ahead <= 5'd1;
      r_gray  <= '0;
    end else if (take) begin
      r_ptr   <= r_ahead;
      r_ahead <= r_ahead + 1'b1;
      r_gray  <= r_ahead ^ (r_ahead >> 1);
    end

  // SYMBOLS
  // Byte 7 of a word goes on lane 0. A start word carries K27.7 on lane 0 and an end word K29.7
  // on lanes 4 to 7. K28.5 is loaded on every lane when no word is taken.
  // The fetch loads the early lane of each pair into the encoder input and holds the late lane,
  // which follows a clock later, so that no select sits between the register and the encoder.
  logic [7:0] pair_data [4];
  logic [3:0] pair_k;
  logic [7:0] held_data [4];
  logic [3:0] held_k;

  assign kind = words[r_ptr[3:0]][65:64];

  always_ff @(posedge tx_clk)
    for (int pair = 0; pair < 4; pair++)
      if (fetch && !take) begin
        pair_data[pair] <= K28_5;
        pair_k[pair]    <= 1'b1;
        held_data[pair] <= K28_5;
        held_k[pair]    <= 1'b1;
      end else if (fetch) begin
        pair_data[pair] <= words[r_ptr[3:0]][55 - 16*pair -: 8];
        pair_k[pair]    <= kind == 2'd2 && pair >= 2;
        held_data[pair] <= words[r_ptr[3:0]][63 - 16*pair -: 8];
        held_k[pair]    <= (kind == 2'd1 && pair == 0) || (kind == 2'd2 && pair >= 2);
      end else begin
        pair_data[pair] <= held_data[pair];
        pair_k[pair]    <= held_k[pair];
      end

  // ENCODERS
  // Lane 2 p + 1 is the early lane of pair p. Both disparities are encoded ahead, so only the
  // choice by the lane's running disparity sits in its loop.
  logic [9:0] code [8];
  logic [7:0] disparity;

  always_ff @(posedge tx_clk)
    if (tx_rst) begin
      disparity <= '0;
      for (int lane = 0; lane < 8; lane++) code[lane] <= '0;
    end else
      for (int pair = 0; pair < 4; pair++) begin
        logic [10:0] from_negative, from_positive, coded;
        from_negative = code8b10b_pkg::encode(pair_data[pair], pair_k[pair], 1'b0);
        from_positive = code8b10b_pkg::encode(pair_data[pair], pair_k[pair], 1'b1);
        coded         = (early ? disparity[2*pair+1] : disparity[2*pair]) ? from_positive : from_negative;
        if (early) {disparity[2*pair+1], code[2*pair+1]} <= coded;
        if (late) {disparity[2*pair], code[2*pair]} <= coded;
      end

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tx_lane #(.EARLY(lane % 2 == 1)) u_lane (
      .clk (tx_clk), .rst (tx_rst), .phase, .code (code[lane]),
      .data (data[lane / 4][lane % 4])
    );
  end

  // The FIFO has no block RAM, so there is nothing to scrub
  assign scrub_sweep_done = 1'b0;
  assign scrub_single     = 1'b0;
  assign err_double       = 1'b0;
  assign err_addr         = '0;

  logic unused;
  assign unused = ^{scrub_en, unused_r_gray, unused_w_gray};

endmodule
