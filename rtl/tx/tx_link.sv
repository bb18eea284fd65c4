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

  // RESETS SEEN ACROSS
  logic tx_rst_core;
  logic core_rst_tx;

  rst_sync u_tx_rst_core (.clk(core_clk), .rst_in(tx_rst), .rst_out(tx_rst_core));
  rst_sync u_core_rst_tx (.clk(tx_clk), .rst_in(core_rst), .rst_out(core_rst_tx));

  assign down = tx_rst_core;

  // WORD FIFO
  logic        r_valid;
  logic        r_ready;
  logic [65:0] r_data;
  logic        unused_single, unused_double;

  dcfifo #(.BEAT_W(66), .BEATS(1), .ADDR_W(ADDR_W), .DROP(1'b0), .CORE_READ(1'b0)) u_fifo (
    .w_clk (core_clk), .w_rst (core_rst), .w_valid, .w_ready, .w_data, .w_drop (1'b0),
    .r_clk (tx_clk), .r_rst (tx_rst), .r_valid, .r_ready, .r_data,
    .r_single (unused_single), .r_double (unused_double),
    .scrub_en, .scrub_sweep_done, .scrub_single, .err_double, .err_addr
  );

  // WORDS IN FLIGHT
  // The transmit side returns a Gray count of the words it took, so the formatter can keep the
  // queue short ahead of a deadline trailer.
  logic [7:0] pushed;
  logic [7:0] taken;
  logic [7:0] taken_gray;
  logic [7:0] taken_core;
  logic [7:0] unused_gray;

  always_ff @(posedge core_clk)
    if (core_rst || tx_rst_core) pushed <= '0;
    else if (w_valid && w_ready) pushed <= pushed + 1'b1;

  always_ff @(posedge tx_clk)
    if (tx_rst || core_rst_tx) begin
      taken      <= '0;
      taken_gray <= '0;
    end else if (r_valid && r_ready) begin
      taken      <= taken + 1'b1;
      taken_gray <= (taken + 1'b1) ^ ((taken + 1'b1) >> 1);
    end

  sync_gray #(.WIDTH(8)) u_taken_sync (
    .dst_clk (core_clk), .dst_rst (core_rst || tx_rst_core),
    .gray_in (taken_gray), .gray_out (unused_gray), .binary_out (taken_core)
  );

  assign inflight = pushed - taken_core;

  // SYMBOL TIMING
  logic [2:0] phase;
  logic       present;

  always_ff @(posedge tx_clk)
    if (tx_rst) phase <= '0;
    else phase <= (phase == 3'd4) ? 3'd0 : phase + 1'b1;

  assign present = phase == 3'd4 || phase == 3'd1;
  assign r_ready = present;
  assign word_taken = r_valid && r_ready;

  // LANES
  // Byte 7 of a word goes on lane 0. A start word carries K27.7 on lane 0 and an end word K29.7
  // on lanes 4 to 7.
  logic [7:0] sym_data [8];
  logic [7:0] sym_k;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      if (r_valid) begin
        sym_data[lane] = r_data[63 - 8*lane -: 8];
        sym_k[lane]    = (r_data[65:64] == 2'd1 && lane == 0) || (r_data[65:64] == 2'd2 && lane >= 4);
      end else begin
        sym_data[lane] = K28_5;
        sym_k[lane]    = 1'b1;
      end
    end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tx_lane u_lane (
      .clk (tx_clk), .rst (tx_rst), .phase,
      .sym_valid (present), .sym_data (sym_data[lane]), .sym_k (sym_k[lane]),
      .data (data[lane / 4][lane % 4])
    );
  end

  logic unused;
  assign unused = ^{unused_single, unused_double, unused_gray};

endmodule
