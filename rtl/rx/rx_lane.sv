// Input lane behind the DELAYF and IDDRX2F: alignment, decode, training, frame parser and lane FIFO.
module rx_lane #(
  parameter logic [3:0] LANE          = 4'd0,
  parameter int         LOAD_TAP      = 0,
  parameter int         FIRST_TAP     = 64,
  parameter int         SETTLE        = 8,
  parameter int         WINDOW        = 32,
  parameter int         ALIGN_TIMEOUT = 1024,
  parameter int         LOSS_WINDOW   = 64,  // symbols per lock-loss window
  parameter int         LOSS_ERRORS   = 8    // errors in one window that drop the lock
) (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [3:0]   rx_bits,           // oldest bit in bit 0
  input  logic         rx_train,          // retrain request, rx_clk pulse
  output logic         delay_move,
  output logic         delay_direction,   // 1 decreases the delay
  output logic         delay_loadn,

  input  logic         core_clk,
  // The core reset also crosses into rx_clk as a level, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [159:0] fifo_word,
  output logic         fifo_single,
  output logic         fifo_double,
  input  logic         scrub_en,
  output logic         scrub_sweep_done,
  output logic         scrub_single,
  output logic         err_double,
  output logic [9:0]   err_addr,

  output logic         status_locked,     // core_clk from here on
  output logic         status_trained,
  output logic [6:0]   status_tap,
  output logic [15:0]  status_code_errors,
  output logic [15:0]  status_crc_errors,
  output logic [15:0]  status_dropped,
  output logic [15:0]  status_lane_errors
);

  logic       sym_valid;
  logic [9:0] sym;
  logic       aligned;
  logic       align_hold;
  logic       align_relock;
  logic       dec_valid;
  logic [7:0] dec_data;
  logic       dec_k;
  logic       dec_code_err;
  logic       dec_disp_err;
  logic       dec_error;
  logic       trained;
  logic [6:0] tap;
  logic [6:0] unused_eye_low;
  logic [6:0] unused_eye_high;
  logic       lock_lost;
  logic       w_valid;
  logic       w_ready;
  logic [7:0] w_data;
  logic       w_drop;
  logic       crc_error;
  logic       track_dropped;
  logic       lane_error;
  logic       unused_overflow;

  // ALIGNMENT AND DECODE
  rx_align u_align (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .bits      (rx_bits),
    .hold      (align_hold),
    .relock    (align_relock),
    .sym_valid (sym_valid),
    .sym       (sym),
    .locked    (aligned)
  );

  dec8b10b u_decode (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .in_valid     (sym_valid),
    .in_code      (sym),
    .out_valid    (dec_valid),
    .out_data     (dec_data),
    .out_k        (dec_k),
    .out_code_err (dec_code_err),
    .out_disp_err (dec_disp_err)
  );

  assign dec_error = dec_code_err | dec_disp_err;

  // EYE TRAINING
  rx_train #(
    .LOAD_TAP      (LOAD_TAP),
    .FIRST_TAP     (FIRST_TAP),
    .SETTLE        (SETTLE),
    .WINDOW        (WINDOW),
    .ALIGN_TIMEOUT (ALIGN_TIMEOUT)
  ) u_train (
    .clk             (rx_clk),
    .rst             (rx_rst),
    .start           (rx_train | lock_lost),
    .sym_valid       (dec_valid),
    .sym_error       (dec_error),
    .aligned         (aligned),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_loadn     (delay_loadn),
    .align_hold      (align_hold),
    .align_relock    (align_relock),
    .trained         (trained),
    .tap             (tap),
    .eye_low         (unused_eye_low),
    .eye_high        (unused_eye_high)
  );

  // LOCK MONITOR
  logic [$clog2(LOSS_WINDOW)-1:0]   loss_symbols;
  logic [$clog2(LOSS_ERRORS+1)-1:0] loss_errors;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      loss_symbols <= '0;
      loss_errors  <= '0;
      lock_lost    <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (!trained) begin
        loss_symbols <= '0;
        loss_errors  <= '0;
      end else if (dec_valid) begin
        loss_symbols <= loss_symbols + 1'b1;
        if (dec_error && loss_errors == $bits(loss_errors)'(LOSS_ERRORS - 1)) begin
          lock_lost    <= 1'b1;
          loss_symbols <= '0;
          loss_errors  <= '0;
        end else if (&loss_symbols) begin
          loss_errors <= '0;
        end else if (dec_error) begin
          loss_errors <= loss_errors + 1'b1;
        end
      end
    end

  // FRAME PARSER
  logic core_rst_in_rx;

  sync_bit u_core_rst_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (core_rst),
    .q   (core_rst_in_rx)
  );

  rx_frame #(.LANE(LANE)) u_frame (
    .clk            (rx_clk),
    .rst            (rx_rst),
    .enable         (trained & aligned & ~lock_lost),
    .sym_valid      (dec_valid),
    .sym_data       (dec_data),
    .sym_k          (dec_k),
    .sym_error      (dec_error),
    .flush          (core_rst_in_rx),
    .w_valid        (w_valid),
    .w_ready        (w_ready),
    .w_data         (w_data),
    .w_drop         (w_drop),
    .crc_error      (crc_error),
    .track_dropped  (track_dropped),
    .lane_error     (lane_error),
    .overflow       (unused_overflow)
  );

  // LANE FIFO
  // One byte per beat, so a track byte goes to the FIFO as it arrives and the
  // read side assembles a word without a multiplier in its index. The 1,024
  // entries hold 51 words.
  dcfifo #(
    .BEAT_W    (8),
    .BEATS     (20),
    .ADDR_W    (10),
    .DROP      (1'b1),
    .CORE_READ (1'b1)
  ) u_fifo (
    .w_clk            (rx_clk),
    .w_rst            (rx_rst),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .w_drop           (w_drop),
    .r_clk            (core_clk),
    .r_rst            (core_rst),
    .r_valid          (fifo_valid),
    .r_ready          (fifo_ready),
    .r_data           (fifo_word),
    .r_single         (fifo_single),
    .r_double         (fifo_double),
    .scrub_en         (scrub_en),
    .scrub_sweep_done (scrub_sweep_done),
    .scrub_single     (scrub_single),
    .err_double       (err_double),
    .err_addr         (err_addr)
  );

  // STATUS COUNTERS
  // Each counter steps by one and stops at all ones, taking its enable from the
  // carry out of its own increment.
  logic [3:0]       count_event;
  logic [3:0][15:0] counts;
  logic [3:0][16:0] counts_next;

  assign count_event = {trained & dec_valid & dec_error, crc_error, track_dropped, lane_error};

  always_comb
    for (int i = 0; i < 4; i++) counts_next[i] = {1'b0, counts[i]} + 17'd1;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        if (count_event[i] && !counts_next[i][16]) counts[i] <= counts_next[i][15:0];
    end

  // STATUS CROSSING
  localparam int STATUS_W = 2 + 7 + 4 * 16;

  logic                status_ready;
  logic                status_arrived;
  logic [STATUS_W-1:0] status_rx;
  logic [STATUS_W-1:0] status_core;

  assign status_rx = {aligned, trained, tap, counts};

  sync_handshake #(.WIDTH(STATUS_W)) u_status (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (status_ready),
    .src_ready (status_ready),
    .src_data  (status_rx),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (status_arrived),
    .dst_ready (1'b1),
    .dst_data  (status_core)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      {status_locked, status_trained, status_tap, status_code_errors, status_crc_errors,
       status_dropped, status_lane_errors} <= '0;
    end else if (status_arrived) begin
      {status_locked, status_trained, status_tap, status_code_errors, status_crc_errors,
       status_dropped, status_lane_errors} <= status_core;
    end

endmodule
