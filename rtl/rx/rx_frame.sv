// Input lane frame parser with per-header and per-track CRC-8, writing FIFO words one byte per beat.
module rx_frame #(parameter logic [3:0] LANE = 4'd0) (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,          // lane trained and locked
  input  logic       sym_valid,       // at most every other clock
  input  logic [7:0] sym_data,
  input  logic       sym_k,
  input  logic       sym_error,       // code or disparity error
  input  logic       flush,           // core reset seen in this clock, the FIFO is being emptied

  output logic       w_valid,
  input  logic       w_ready,
  output logic [7:0] w_data,
  output logic       w_drop,
  output logic       w_first,         // the beat on the port opens a word

  output logic       crc_error,       // pulse per failed header or track CRC
  output logic       track_dropped,   // pulse per lost track, possibly some clocks late
  output logic       lane_error,      // header names another lane
  output logic       overflow         // a frame found no room in the queue or a word none in the FIFO
);

  localparam logic [7:0] SOF  = 8'hFB;  // K27.7
  localparam logic [7:0] EOF  = 8'hFD;  // K29.7
  localparam logic [7:0] IDLE = 8'hBC;  // K28.5
  localparam int         MAX_TRACKS = 9;
  localparam int         QUEUE_ROOM = 16 - (MAX_TRACKS + 2);  // tokens queued before a frame is refused

  localparam logic [1:0] KIND_TRACK = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef enum logic [1:0] {P_IDLE, P_HEADER, P_TRACK, P_SKIP} parse_t;

  // A start token carries its frame number, an end token its drop flag in bit 0
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] data;
  } token_t;

  // Small counts step through LUTs, because a short carry chain takes more cells
  // than the LUTs it replaces.
  function automatic logic [4:0] step_up(logic [4:0] value);
    logic carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      step_up[i] = value[i] ^ carry;
      carry &= value[i];
    end
  endfunction

  // INPUT STAGE
  // Symbols are classed as they are registered, so that the parser decides from
  // flip-flops.
  logic       in_byte;        // a symbol other than a frame delimiter
  logic       in_delimiter;
  logic       in_enable;
  logic       in_sof;
  logic       in_idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_byte      <= 1'b0;
      in_delimiter <= 1'b0;
      in_enable    <= 1'b0;
    end else begin
      in_byte      <= sym_valid && !(sym_k && (sym_data == SOF || sym_data == EOF));
      in_delimiter <= sym_valid && sym_k && (sym_data == SOF || sym_data == EOF);
      in_enable    <= enable;
    end

  // The decoder holds each symbol for at least two clocks, so its data, K flag
  // and error are still valid in the clock after they were classified.
  always_ff @(posedge clk) begin
    in_sof   <= sym_k && sym_data == SOF;
    in_idle  <= sym_k && sym_data == IDLE;
  end

  // PARSER
  parse_t      parse;
  logic [2:0]  header_index;
  logic [4:0]  track_index;     // bytes of the open track received
  logic        track_first;     // track_index is zero
  logic        crc_match;       // the last byte equalled the CRC of those before it
  logic        bad;
  logic        check_header;
  logic        check_track;
  logic        crc_preset;
  logic        crc_en;
  logic [7:0]  crc;
  logic [15:0] header_evt;
  logic [3:0]  count;
  logic        lane_flag;
  logic [3:0]  lane;
  logic [3:0]  tracks_left;     // announced tracks not yet checked
  logic        junk;
  logic        frame_open;      // this frame's tokens are queued
  logic [1:0]  frame_number;    // counts queued frames
  logic [15:0] frame_evt;
  logic        frame_clipped;
  logic        frame_flag;
  logic        track_slot;      // parity of queued tracks, which selects the verdict
  logic [1:0]  verdict_valid;
  logic [1:0]  verdict_keep;
  logic        take;            // a byte for the parser
  logic        header_good;
  logic        clipped;
  logic        track_start;
  logic [2:0]  parse_lost;

  logic [7:0]  track_bytes [32];  // two tracks by parity, distributed RAM read by the writer

  logic        push;
  logic        push_start_1;
  token_t      token_in;
  logic        queue_space;

  assign take        = in_enable && in_byte;
  assign crc_en      = take && (parse == P_HEADER || parse == P_TRACK);
  assign header_good = check_header && !bad && crc_match;
  assign clipped     = count > 4'(MAX_TRACKS);
  assign track_start = take && parse == P_TRACK && track_first;

  always_ff @(posedge clk)
    if (take && parse == P_TRACK && !track_index[4] && frame_open)
      track_bytes[{track_slot ^ track_first, track_index[3:0]}] <= sym_data;

  // CRC
  // The CRC is preset in the clock after a delimiter or a check, where no byte
  // arrives, so the byte step has no preset mux in front of it. The byte step
  // maps crc ^ data one to one and zero to zero, so the check byte leaves a zero
  // CRC exactly when it equals the CRC before it.
  always_ff @(posedge clk or posedge rst)
    if (rst) crc <= 8'hFF;
    else if (crc_preset) crc <= 8'hFF;
    else if (crc_en) crc <= crc_pkg::crc8_byte(crc, sym_data);

  always_ff @(posedge clk)
    crc_match <= crc == sym_data;

  always_ff @(posedge clk)
    if (header_good && queue_space && in_enable) begin
      frame_evt     <= header_evt;
      frame_clipped <= clipped;
      frame_flag    <= lane_flag;
    end

  // PARSER EVENTS
  // The events exclude each other apart from a lost lock, which closes the frame
  // over anything else, so each register below takes a flat choice among them.
  logic close;        // delimiter or lost lock
  logic header_byte;
  logic track_byte;
  logic skip_byte;
  logic header_bad;
  logic last_track;   // the open track is the last one announced
  logic push_start;
  logic push_track;
  logic push_end;
  logic end_flag;

  assign close       = !in_enable || in_delimiter;
  assign header_byte = take && parse == P_HEADER;
  assign track_byte  = take && parse == P_TRACK;
  assign skip_byte   = take && parse == P_SKIP;
  assign header_bad  = check_header && !header_good;
  assign push_start  = header_good && queue_space && in_enable;
  assign crc_preset  = close || check_header || check_track;
  assign push_track  = track_start && frame_open;

  always_ff @(posedge clk)
    last_track <= tracks_left == 4'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse         <= P_IDLE;
      header_index  <= '0;
      track_index   <= '0;
      track_first   <= 1'b1;
      bad           <= 1'b0;
      check_header  <= 1'b0;
      check_track   <= 1'b0;
      header_evt    <= '0;
      count         <= '0;
      lane_flag     <= 1'b0;
      lane          <= '0;
      tracks_left   <= '0;
      junk          <= 1'b0;
      frame_open    <= 1'b0;
      frame_number  <= '0;
      track_slot    <= 1'b0;
      verdict_valid <= '0;
      verdict_keep  <= '0;
      push          <= 1'b0;
      push_end      <= 1'b0;
      end_flag      <= 1'b0;
      crc_error     <= 1'b0;
      lane_error    <= 1'b0;
      parse_lost    <= '0;
    end else begin
      // State
      if (close) parse <= (in_enable && in_sof) ? P_HEADER : P_IDLE;
      else if (header_good) parse <= (count == 4'd0) ? P_SKIP : P_TRACK;
      else if (header_bad) parse <= P_IDLE;
      else if (check_track && last_track) parse <= P_SKIP;

      if (close) header_index <= '0;
      else if (header_byte) header_index <= header_index + 1'b1;

      if (header_good || check_track) begin
        track_index <= '0;
        track_first <= 1'b1;
      end else if (track_byte) begin
        track_index <= track_index + 1'b1;
        track_first <= 1'b0;
      end

      if (close) bad <= 1'b0;
      else if (header_byte || track_byte) bad <= (bad && !(track_byte && track_first)) || sym_k || sym_error;

      check_header <= header_byte && header_index == 3'd4;
      check_track  <= track_byte && track_index[4];

      // Header fields
      if (header_byte && header_index == 3'd0) header_evt[15:8] <= sym_data;
      if (header_byte && header_index == 3'd1) header_evt[7:0] <= sym_data;
      if (header_byte && header_index == 3'd2) {count, lane_flag} <= {sym_data[7:4], sym_data[0]};
      if (header_byte && header_index == 3'd3) lane <= sym_data[3:0];

      // Frame
      if (header_good) begin
        tracks_left <= clipped ? 4'(MAX_TRACKS) : count;
        frame_open  <= queue_space && in_enable;
      end else if (check_track) begin
        tracks_left <= tracks_left - 1'b1;
      end

      if (header_good) junk <= 1'b0;
      else if (skip_byte && !in_idle) junk <= 1'b1;

      if (push_start) frame_number <= 2'(step_up(5'(frame_number)));
      if (push_track) track_slot <= ~track_slot;

      // Verdicts per track parity, a track cut short is dropped
      if (check_track && frame_open) begin
        verdict_valid[track_slot] <= 1'b1;
        verdict_keep[track_slot]  <= !bad && crc_match;
      end else if (close && parse == P_TRACK && !track_first && frame_open) begin
        verdict_valid[track_slot] <= 1'b1;
        verdict_keep[track_slot]  <= 1'b0;
      end else if (push_track) begin
        verdict_valid[~track_slot] <= 1'b0;
      end

      // Tokens, written to the queue in the next clock
      push     <= push_start || push_track || (close && (parse == P_TRACK || parse == P_SKIP) && frame_open);
      push_end <= close;
      end_flag <= !in_enable || parse == P_TRACK || junk;

      // Counts
      if (close) crc_error <= in_enable && parse == P_HEADER;
      else if (header_bad) crc_error <= !bad;
      else if (check_track) crc_error <= !bad && !crc_match;
      else crc_error <= 1'b0;

      lane_error <= header_good && lane != LANE;

      if (header_good && clipped) parse_lost <= 3'(count - 4'(MAX_TRACKS));
      else if (track_byte && track_first && !frame_open) parse_lost <= 3'd1;
      else parse_lost <= '0;
    end

  // A start token takes the frame number as it stands after its own increment
  assign token_in = push_end ? '{kind: KIND_END, data: {1'b0, end_flag}}
                  : push_start_1 ? '{kind: KIND_START, data: frame_number}
                  : '{kind: KIND_TRACK, data: 2'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) push_start_1 <= 1'b0;
    else push_start_1 <= push_start;

  // TOKEN QUEUE
  // Words take 22 clocks to write and a start word meets the first track's bytes,
  // so tokens wait here. A frame is only queued with room for all of its tokens,
  // so the queue never overflows.
  token_t     queue [16];   // distributed RAM
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       queue_empty;
  logic       pop;
  token_t     head;

  // A frame is queued only while at most four tokens wait, so the queue never
  // holds more than 15 and the pointer difference is its fill.
  logic [3:0] queue_used;

  assign head       = queue[queue_read];
  assign queue_used = queue_write - queue_read;

  always_ff @(posedge clk)
    if (push) queue[queue_write] <= token_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_empty <= 1'b1;
      queue_space <= 1'b1;
    end else begin
      queue_empty <= !push && queue_used == 4'(pop);
      if (push) queue_write <= 4'(step_up(5'(queue_write)));
      if (pop) queue_read <= 4'(step_up(5'(queue_read)));
      queue_space <= queue_used < 4'(QUEUE_ROOM);
    end

  // WORD WRITER
  // Beats count from 12 to 31, so the header beats are 12 to 15 and the low four
  // bits of a data beat address its track byte. A beat on the port is taken to be
  // accepted, and a refusal, which only happens at the first beat of a word or in
  // a flush, cancels the word afterwards, so w_ready reaches only a few flip-flops.
  typedef enum logic {W_IDLE, W_WORD} write_t;

  write_t      write;
  logic [1:0]  word_kind;
  logic [15:0] word_evt;
  logic [3:0]  word_pos;
  logic [2:0]  word_flags;
  logic        word_slot;
  logic [4:0]  beat;
  logic        word_overrun;
  logic [3:0]  tracks_ahead;  // queued tracks started after the one being written
  logic [3:0]  track_pos;
  logic        frame_lost;
  logic [3:0]  frame_kept;
  logic        frame_dropped;
  logic        write_lost;    // a track word left out or dropped by the writer
  logic        byte_ready;    // the byte at beat has arrived
  logic        data_beat;     // beat is a byte of a track word
  logic        last_beat;     // beat is 31
  logic        ahead;         // tracks_ahead is not zero
  logic        overrun;       // tracks_ahead is above one, so the buffer slot was reused
  logic        verdict_here;  // the verdict of the track being written
  logic        keep_here;

  logic        refused;
  logic        beat_ok;
  logic        present;
  logic        track_drop;
  logic [3:0]  tracks_ahead_next;
  logic        popped_track;
  logic        started_track;
  logic [7:0]  head_byte;
  logic [7:0]  beat_data;

  assign refused = w_valid && !w_ready;
  assign pop     = write == W_IDLE && !queue_empty && !w_valid;

  // The buffer holds two tracks, so a track is overwritten once two later ones
  // start. The decisions below take registered flags only, and a verdict seen a
  // clock late only delays the writer.
  assign track_drop = data_beat && last_beat && (word_overrun || overrun || !keep_here);

  always_comb begin
    if (!data_beat || overrun) beat_ok = 1'b1;
    else if (last_beat) beat_ok = verdict_here;
    else beat_ok = ahead || byte_ready || verdict_here;

    present = write == W_WORD && beat_ok;

    case (beat[1:0])
      2'd0:    head_byte = {word_kind, word_evt[15:10]};
      2'd1:    head_byte = word_evt[9:2];
      2'd2:    head_byte = {word_evt[1:0], word_pos, 2'b00};
      default: head_byte = {3'b000, word_flags, 2'b00};
    endcase

    if (!beat[4]) beat_data = head_byte;
    else if (word_kind == KIND_TRACK) beat_data = track_bytes[{word_slot, beat[3:0]}];
    else beat_data = 8'h00;
  end

  // The count takes its steps a clock late, from registers. A pop lands before
  // the first data beat, and a start in this clock is added to the flags directly,
  // so they still see a slot being reused in time.
  assign tracks_ahead_next = tracks_ahead + 4'(started_track) - 4'(popped_track);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tracks_ahead  <= '0;
      ahead         <= 1'b0;
      overrun       <= 1'b0;
      popped_track  <= 1'b0;
      started_track <= 1'b0;
    end else begin
      popped_track  <= pop && head.kind == KIND_TRACK;
      started_track <= track_start && frame_open;
      tracks_ahead  <= tracks_ahead_next;
      ahead         <= tracks_ahead_next != 4'd0 || (track_start && frame_open);
      overrun       <= tracks_ahead_next > 4'd1 || (tracks_ahead_next == 4'd1 && track_start && frame_open);
    end

  always_ff @(posedge clk) begin
    verdict_here <= verdict_valid[word_slot];
    keep_here    <= verdict_keep[word_slot];
  end

  // Compared against the byte after the present one, which is exact when the
  // writer moves on and only costs a wait when it does not. Track bytes only ever
  // arrive, so the comparison being a clock late only delays the writer.
  always_ff @(posedge clk)
    byte_ready <= track_index > {1'b0, beat[3:0] + 1'b1};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write         <= W_IDLE;
      word_kind     <= '0;
      word_evt      <= '0;
      word_pos      <= '0;
      word_flags    <= '0;
      word_slot     <= 1'b0;
      beat          <= '0;
      data_beat     <= 1'b0;
      last_beat     <= 1'b0;
      word_overrun  <= 1'b0;
      track_pos     <= '0;
      frame_lost    <= 1'b0;
      frame_kept    <= '0;
      frame_dropped <= 1'b0;
      w_valid       <= 1'b0;
      w_data        <= '0;
      w_drop        <= 1'b0;
      w_first       <= 1'b0;
      write_lost    <= 1'b0;
    end else begin
      write_lost <= 1'b0;

      if (pop) begin
        word_kind    <= head.kind;
        beat         <= 5'd12;
        data_beat    <= 1'b0;
        last_beat    <= 1'b0;
        word_overrun <= 1'b0;
        write        <= W_WORD;
        case (head.kind)
          KIND_START: begin
            // A later header has replaced the frame fields, so the frame is lost
            word_evt      <= frame_evt;
            word_pos      <= '0;
            word_flags    <= {1'b0, frame_clipped, frame_flag};
            track_pos     <= '0;
            frame_lost    <= head.data != frame_number;
            frame_kept    <= '0;
            frame_dropped <= 1'b0;
            if (head.data != frame_number) write <= W_IDLE;
          end
          KIND_TRACK: begin
            word_pos   <= track_pos;
            word_flags <= '0;
            track_pos  <= 4'(step_up(5'(track_pos)));
            word_slot  <= ~word_slot;
            if (frame_lost) begin
              write      <= W_IDLE;
              write_lost <= 1'b1;
            end
          end
          default: begin
            word_pos   <= frame_kept;
            word_flags <= {head.data[0] | frame_dropped, 2'b00};
            if (frame_lost) write <= W_IDLE;
          end
        endcase
      end

      w_valid <= present && !refused;
      if (present) begin
        w_data       <= beat_data;
        w_drop       <= track_drop;
        w_first      <= beat == 5'd12;
        word_overrun <= word_overrun | (data_beat && overrun);
        beat         <= step_up(beat);
        data_beat    <= word_kind == KIND_TRACK && (beat[4] || beat == 5'd15);
        last_beat    <= beat == 5'd30;
        if (last_beat) write <= W_IDLE;

        // Counted as the last beat goes out, so that a following end token sees it
        if (last_beat && data_beat) begin
          if (track_drop) begin
            frame_dropped <= 1'b1;
            write_lost    <= 1'b1;
          end else begin
            frame_kept <= 4'(step_up(5'(frame_kept)));
          end
        end
      end

      if (refused) begin
        // No room for the first beat leaves the word out, a later refusal is a flush
        write <= W_IDLE;
        if (!w_first) frame_lost <= 1'b1;
        if (w_first && word_kind == KIND_START) frame_lost <= 1'b1;
        if (w_first && word_kind == KIND_TRACK) begin
          frame_dropped <= 1'b1;
          write_lost    <= 1'b1;
        end
      end

      // A flush may have taken the frame's start word, so the rest of the frame is
      // left out and the core sees no tracks without their start
      if (flush) begin
        write      <= W_IDLE;
        w_valid    <= 1'b0;
        frame_lost <= 1'b1;
      end
    end

  // LOST TRACKS
  // Losses are paid out every other clock at most, so that the status counters,
  // which share an incrementer between two of them, only ever take one at a time.
  logic [4:0] lost_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_pending  <= '0;
      track_dropped <= 1'b0;
    end else begin
      lost_pending  <= lost_pending + 5'(parse_lost) + 5'(write_lost) - 5'(track_dropped);
      track_dropped <= lost_pending != 5'd0 && !track_dropped;
    end

  assign overflow = (header_good && !queue_space) || (refused && w_first);

endmodule
