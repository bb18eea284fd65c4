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
  logic       w_first;
  logic       crc_error;
  logic       track_dropped;
  logic       lane_error;
  logic       unused_overflow;

  // The small counts below are 7-bit LFSRs, because they are only compared with
  // constants.
  localparam logic [6:0] COUNT_START = 7'd1;

  function automatic logic [6:0] count_next(logic [6:0] count);
    return {count[5:0], count[6] ^ count[5]};
  endfunction

  function automatic logic [6:0] count_after(int steps);
    logic [6:0] count = COUNT_START;
    for (int i = 0; i < steps; i++) count = count_next(count);
    return count;
  endfunction

  if (LOSS_WINDOW > 127 || LOSS_ERRORS > 127) begin : gen_count_check
    $error("rx_lane: LOSS_WINDOW and LOSS_ERRORS must fit the 7-bit counts");
  end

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
  logic [6:0] loss_symbols;
  logic [6:0] loss_errors;
  logic       loss_window_end;
  logic       loss_limit;
  logic       loss_clear;

  assign loss_window_end = loss_symbols == count_after(LOSS_WINDOW - 1);
  assign loss_limit      = dec_error && loss_errors == count_after(LOSS_ERRORS - 1);
  assign loss_clear      = rx_rst || !trained || (dec_valid && (loss_limit || loss_window_end));

  always_ff @(posedge rx_clk)
    if (loss_clear) begin
      loss_symbols <= COUNT_START;
      loss_errors  <= COUNT_START;
    end else if (dec_valid) begin
      loss_symbols <= count_next(loss_symbols);
      if (dec_error) loss_errors <= count_next(loss_errors);
    end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) lock_lost <= 1'b0;
    else lock_lost <= trained && dec_valid && loss_limit;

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
    .w_first        (w_first),
    .w_data         (w_data),
    .w_drop         (w_drop),
    .crc_error      (crc_error),
    .track_dropped  (track_dropped),
    .lane_error     (lane_error),
    .overflow       (unused_overflow)
  );

  // LANE FIFO
  // The FIFO is built here on the SECDED RAM instead of a dcfifo, whose indexed
  // write of each read beat into the word synthesizes as a wide shifter. Here the
  // word is assembled in a shift register. Entries are one byte with the drop
  // flag, and 1,024 entries hold 51 words.
  localparam int BEATS = 20;
  localparam int DEPTH = 1024;

  logic core_flush_in_rx;   // asynchronous assertion, for the FIFO write side
  logic rx_flush_in_core;
  logic w_flush;
  // The read beat count takes the flush synchronously, together with its clear
  /* verilator lint_off SYNCASYNCNET */
  logic r_flush;
  /* verilator lint_on SYNCASYNCNET */

  rst_sync u_core_flush_in_rx (.clk(rx_clk), .rst_in(core_rst), .rst_out(core_flush_in_rx));
  rst_sync u_rx_flush_in_core (.clk(core_clk), .rst_in(rx_rst), .rst_out(rx_flush_in_core));

  assign w_flush = rx_rst | core_flush_in_rx;
  assign r_flush = core_rst | rx_flush_in_core;

  // Write side
  // The writer flags the first beat of each word, and only that beat needs room
  // for the whole word. It sets the drop flag only on the last beat.
  // The room check takes the pointers in 16-entry steps and assumes the worst
  // case for the low bits, so a word can be refused from 977 entries on.
  localparam int ROOM_STEP  = 4;
  localparam int ROOM_LIMIT = (DEPTH - BEATS - (1 << ROOM_STEP)) >> ROOM_STEP;

  logic [10:0]           w_ptr;
  logic [10:0]           w_gray;
  logic [10-ROOM_STEP:0] r_gray;        // read pointer in 16-entry steps, Gray coded
  logic [10-ROOM_STEP:0] unused_r_gray_in_w;
  logic [10-ROOM_STEP:0] r_ptr_in_w;
  logic [10-ROOM_STEP:0] r_ptr_seen;
  logic [10-ROOM_STEP:0] room_steps;    // entries in use, rounded down
  logic                  w_room;
  logic                  w_push;

  assign room_steps = w_ptr[10:ROOM_STEP] - r_ptr_seen;
  assign w_ready    = !w_flush && (!w_first || w_room);
  assign w_push     = w_valid && w_ready;

  always_ff @(posedge rx_clk or posedge w_flush)
    if (w_flush) begin
      r_ptr_seen <= '0;
      w_room     <= 1'b0;
      w_ptr      <= '0;
      w_gray     <= '0;
    end else begin
      r_ptr_seen <= r_ptr_in_w;
      w_room     <= room_steps < (11 - ROOM_STEP)'(ROOM_LIMIT + 1);
      if (w_push) begin
        w_ptr  <= w_ptr + 1'b1;
        w_gray <= 11'(w_ptr + 1'b1) ^ (11'(w_ptr + 1'b1) >> 1);
      end
    end

  // The top bits of a Gray count are the Gray count of the top bits
  sync_gray #(.WIDTH(11 - ROOM_STEP)) u_r_ptr_sync (
    .dst_clk    (rx_clk),
    .dst_rst    (w_flush),
    .gray_in    (r_gray),
    .gray_out   (unused_r_gray_in_w),
    .binary_out (r_ptr_in_w)
  );

  // Read side
  // A read returns two clocks after it is issued. The reads of the next word run ahead of a
  // full assembly only while fifo_word is empty, because the assembled word then moves no
  // later than their beats return, so every returning beat is taken without a skid.
  localparam logic [6:0] COUNT_WORD = count_after(BEATS);

  logic [10:0]  r_ptr;
  logic [10:0]  unused_w_gray_in_r;
  logic [10:0]  w_ptr_in_r;
  logic [10:0]  w_ptr_seen;
  logic [4:0]   r_held;          // beats read and not yet moved to fifo_word, at most 23
  logic [6:0]   r_received;
  logic         r_full;
  logic         r_pull;
  logic         r_move;
  logic         r_return;
  logic [8:0]   r_entry;
  logic         r_entry_single;
  logic         r_entry_double;
  logic [159:0] r_assembly;
  logic         r_assembly_single;
  logic         r_assembly_double;
  logic         r_assembly_drop;

  sync_gray #(.WIDTH(11)) u_w_ptr_sync (
    .dst_clk    (core_clk),
    .dst_rst    (r_flush),
    .gray_in    (w_gray),
    .gray_out   (unused_w_gray_in_r),
    .binary_out (w_ptr_in_r)
  );

  assign r_full = r_received == COUNT_WORD;
  assign r_pull = !r_flush && r_ptr != w_ptr_seen && (r_held < 5'(BEATS) || !fifo_valid);
  assign r_move = r_full && (!fifo_valid || fifo_ready || r_assembly_drop);

  always_ff @(posedge core_clk)
    if (r_flush) r_received <= COUNT_START;
    else if (r_return) r_received <= count_next(r_move ? COUNT_START : r_received);
    else if (r_move) r_received <= COUNT_START;

  always_ff @(posedge core_clk or posedge r_flush)
    if (r_flush) begin
      w_ptr_seen        <= '0;
      r_ptr             <= '0;
      r_gray            <= '0;
      r_held            <= '0;
      r_assembly_single <= 1'b0;
      r_assembly_double <= 1'b0;
      r_assembly_drop   <= 1'b0;
      fifo_valid        <= 1'b0;
      fifo_single       <= 1'b0;
      fifo_double       <= 1'b0;
    end else begin
      w_ptr_seen <= w_ptr_in_r;

      if (r_pull) begin
        r_ptr  <= r_ptr + 1'b1;
        r_gray <= (11 - ROOM_STEP)'((11'(r_ptr + 1'b1) ^ (11'(r_ptr + 1'b1) >> 1)) >> ROOM_STEP);
      end
      r_held <= r_held + 5'(r_pull) - (r_move ? 5'(BEATS) : 5'd0);

      if (fifo_valid && fifo_ready) fifo_valid <= 1'b0;

      if (r_move && !r_assembly_drop) begin
        fifo_valid  <= 1'b1;
        fifo_single <= r_assembly_single;
        fifo_double <= r_assembly_double;
      end

      if (r_return) begin
        r_assembly_single <= (r_assembly_single && !r_move) || r_entry_single;
        r_assembly_double <= (r_assembly_double && !r_move) || r_entry_double;
        r_assembly_drop   <= (r_assembly_drop && !r_move) || r_entry[8];
      end else if (r_move) begin
        r_assembly_single <= 1'b0;
        r_assembly_double <= 1'b0;
        r_assembly_drop   <= 1'b0;
      end
    end

  // Beat 0 ends in the top bits
  always_ff @(posedge core_clk) begin
    if (r_return) r_assembly <= {r_assembly[151:0], r_entry[7:0]};
    if (r_move && !r_assembly_drop) fifo_word <= r_assembly;
  end

  // RAM
  // Port A reads on the core side and carries the scrubber, port B only writes.
  // Only committed entries not yet read are scrubbed, because the writer cannot
  // reach them before the read pointer passes.
  logic [9:0]  scrub_addr;
  logic        scrub_ok;
  logic [8:0]  unused_b_rdata;
  logic        unused_b_rvalid;
  logic        unused_b_single;
  logic        unused_b_double;

  // The window runs from the read pointer up to the write pointer, around the
  // end of the address range when the pointers differ in their top bit.
  always_comb begin
    logic above_read;
    logic below_write;
    above_read  = scrub_addr >= r_ptr[9:0];
    below_write = scrub_addr < w_ptr_seen[9:0];
    if (w_ptr_seen[10] != r_ptr[10]) scrub_ok = !r_flush && (above_read || below_write);
    else scrub_ok = !r_flush && above_read && below_write;
  end

  secded_tdp #(.DATA_W(9), .ADDR_W(10), .B_WRITE(1'b1)) u_ram (
    .a_clk            (core_clk),
    .a_rst            (r_flush),
    .a_en             (r_pull),
    .a_we             (1'b0),
    .a_addr           (r_ptr[9:0]),
    .a_wdata          ('0),
    .a_rdata          (r_entry),
    .a_rvalid         (r_return),
    .a_single         (r_entry_single),
    .a_double         (r_entry_double),
    .b_clk            (rx_clk),
    .b_rst            (w_flush),
    .b_en             (w_push),
    .b_we             (1'b1),
    .b_addr           (w_ptr[9:0]),
    .b_wdata          ({w_drop, w_data}),
    .b_rdata          (unused_b_rdata),
    .b_rvalid         (unused_b_rvalid),
    .b_single         (unused_b_single),
    .b_double         (unused_b_double),
    .scrub_en         (scrub_en),
    .scrub_addr       (scrub_addr),
    .scrub_rd_ok      (scrub_ok),
    .scrub_wb_ok      (scrub_ok),
    .scrub_sweep_done (scrub_sweep_done),
    .scrub_single     (scrub_single),
    .err_double       (err_double),
    .err_addr         (err_addr)
  );

  // STATUS COUNTERS
  // The counters go in pairs, and each pair shares one incrementer. The two swap
  // between the adder and a resting register every clock. The step for the
  // resting counter is decided and registered a clock ahead, together with its
  // stop at all ones. An event that cannot join the step waits in a flag, which
  // holds exactly one, so a source must not fire in three clocks in a row.
  // Symbols and the parser's paced loss payout come at most every other clock.
  logic             count_phase;    // the first counter of each pair is at the adder
  logic [3:0]       count_event;    // first of a pair in the odd bit
  logic [3:0]       count_wait;
  logic [3:0]       count_at_adder;
  logic [1:0][15:0] count_adding;
  logic [1:0][15:0] count_resting;
  logic [1:0]       count_step;     // for the counter entering the adder

  assign count_event    = {trained & dec_valid & dec_error, crc_error, track_dropped, lane_error};
  assign count_at_adder = count_phase ? 4'b0101 : 4'b1010;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      count_phase   <= 1'b0;
      count_wait    <= '0;
      count_step    <= '0;
      count_adding  <= '0;
      count_resting <= '0;
    end else begin
      count_phase <= ~count_phase;
      count_wait  <= (~count_at_adder & count_wait & count_event) | (count_at_adder & (count_wait | count_event));
      for (int pair = 0; pair < 2; pair++) begin
        count_step[pair]    <= |((count_event[2*pair +: 2] | count_wait[2*pair +: 2]) & ~count_at_adder[2*pair +: 2])
                            && !(&count_resting[pair]);
        count_adding[pair]  <= count_resting[pair];
        count_resting[pair] <= count_adding[pair] + 16'(count_step[pair]);
      end
    end

  // STATUS CROSSING
  // Taken while the first counter of each pair is at the adder, which fixes the order
  localparam int STATUS_W = 2 + 7 + 4 * 16;

  logic                status_ready;
  logic                status_arrived;
  logic [STATUS_W-1:0] status_rx;
  logic [STATUS_W-1:0] status_core;

  assign status_rx = {aligned, trained, tap, count_adding[1], count_resting[1], count_adding[0], count_resting[0]};

  sync_handshake #(.WIDTH(STATUS_W)) u_status (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_valid (status_ready && !count_phase),
    .src_ready (status_ready),
    .src_data  (status_rx),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (status_arrived),
    .dst_ready (1'b1),
    .dst_data  (status_core)
  );

  // The group reset clears them too, because no transfer arrives while the group is in reset
  always_ff @(posedge core_clk or posedge r_flush)
    if (r_flush) begin
      {status_locked, status_trained, status_tap, status_code_errors, status_crc_errors,
       status_dropped, status_lane_errors} <= '0;
    end else if (status_arrived) begin
      {status_locked, status_trained, status_tap, status_code_errors, status_crc_errors,
       status_dropped, status_lane_errors} <= status_core;
    end

endmodule
