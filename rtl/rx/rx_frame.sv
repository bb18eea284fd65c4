// Input lane frame parser with per-header and per-track CRC-8, writing FIFO words beat by beat.
module rx_frame #(parameter logic [3:0] LANE = 4'd0) (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,          // lane trained and locked
  input  logic       sym_valid,       // at most every other clock
  input  logic [7:0] sym_data,
  input  logic       sym_k,
  input  logic       sym_error,       // code or disparity error

  output logic       w_valid,
  input  logic       w_ready,
  output logic [9:0] w_data,
  output logic       w_drop,

  output logic       crc_error,       // pulse per failed header or track CRC
  output logic [3:0] tracks_dropped,  // tracks lost in this clock
  output logic       lane_error,      // header names another lane
  output logic       overflow         // a word found no room in the FIFO
);

  localparam logic [7:0] SOF  = 8'hFB;  // K27.7
  localparam logic [7:0] EOF  = 8'hFD;  // K29.7
  localparam logic [7:0] IDLE = 8'hBC;  // K28.5
  localparam int         MAX_TRACKS = 9;
  localparam int         BEATS      = 16;

  localparam logic [1:0] KIND_TRACK = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef enum logic [1:0] {P_IDLE, P_HEADER, P_TRACK, P_SKIP} parse_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] evt;
    logic [3:0]  pos;
    logic [7:0]  flags;
    logic [1:0]  seq;
  } token_t;

  parse_t       parse;
  logic [2:0]   header_index;
  logic [4:0]   track_index;
  logic [7:0]   header [4];
  logic         bad;
  logic         check_header;
  logic         check_track;
  logic         crc_clear;
  logic         crc_en;
  logic [7:0]   crc;
  logic [15:0]  evt;
  logic [3:0]   expected;
  logic [3:0]   pos;
  logic         junk;
  logic         enable_1;

  logic [127:0] track_bytes;
  logic [4:0]   bytes_in;
  logic [1:0]   track_seq;
  logic         verdict_valid;
  logic         verdict_keep;

  token_t       token_in;
  logic         push;
  token_t       queue [4];
  logic [2:0]   queue_count;
  logic         pop;
  token_t       head;
  logic [1:0]   queue_slot;
  logic         queue_overflow;

  // CRC
  crc8 u_crc (
    .clk   (clk),
    .rst   (rst),
    .clear (crc_clear),
    .en    (crc_en),
    .data  (sym_data),
    .crc   (crc)
  );

  always_comb begin
    crc_en    = enable && sym_valid && !(sym_k && (sym_data == SOF || sym_data == EOF))
                && (parse == P_HEADER || (parse == P_TRACK && !check_track));
    crc_clear = (parse == P_HEADER && header_index == 3'd0)
             || (parse == P_TRACK && track_index == 5'd0);
  end

  // PARSER
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse          <= P_IDLE;
      header_index   <= '0;
      track_index    <= '0;
      bad            <= 1'b0;
      check_header   <= 1'b0;
      check_track    <= 1'b0;
      evt            <= '0;
      expected       <= '0;
      pos            <= '0;
      junk           <= 1'b0;
      enable_1       <= 1'b0;
      bytes_in       <= '0;
      track_seq      <= '0;
      verdict_valid  <= 1'b0;
      verdict_keep   <= 1'b0;
      push           <= 1'b0;
      token_in       <= '0;
      crc_error      <= 1'b0;
      lane_error     <= 1'b0;
    end else begin
      push         <= 1'b0;
      crc_error    <= 1'b0;
      lane_error   <= 1'b0;
      check_header <= 1'b0;
      check_track  <= 1'b0;
      enable_1     <= enable;

      // Header check, one clock after its CRC byte
      if (check_header) begin
        if (!bad && crc == 8'h00) begin
          evt      <= {header[0], header[1]};
          expected <= (header[2][7:4] > 4'(MAX_TRACKS)) ? 4'(MAX_TRACKS) : header[2][7:4];
          pos      <= '0;
          junk     <= 1'b0;
          parse    <= (header[2][7:4] == 4'd0) ? P_SKIP : P_TRACK;
          track_index <= '0;
          lane_error  <= header[3][3:0] != LANE;
          push     <= 1'b1;
          token_in <= '{kind: KIND_START, evt: {header[0], header[1]}, pos: 4'd0,
                        flags: {6'd0, header[2][7:4] > 4'(MAX_TRACKS), header[2][0]}, seq: 2'd0};
        end else begin
          crc_error <= !bad;
          parse     <= P_IDLE;
        end
      end

      // Track check, one clock after its CRC byte
      if (check_track) begin
        verdict_valid <= 1'b1;
        verdict_keep  <= !bad && crc == 8'h00;
        crc_error     <= !bad && crc != 8'h00;
        pos           <= pos + 1'b1;
        track_index   <= '0;
        if (pos + 1'b1 == expected) parse <= P_SKIP;
      end

      if (!enable) begin
        // Lock lost: close an open frame with its drop flag
        if (enable_1 && (parse == P_TRACK || parse == P_SKIP)) begin
          if (parse == P_TRACK && track_index != 5'd0) begin
            verdict_valid <= 1'b1;
            verdict_keep  <= 1'b0;
          end
          push     <= 1'b1;
          token_in <= '{kind: KIND_END, evt: evt, pos: 4'd0, flags: 8'h04, seq: 2'd0};
        end
        parse <= P_IDLE;
      end else if (sym_valid && sym_k && (sym_data == SOF || sym_data == EOF)) begin
        // Frame delimiters, closing any frame still open
        if (parse == P_TRACK && track_index != 5'd0) begin
          verdict_valid <= 1'b1;
          verdict_keep  <= 1'b0;
        end
        if (parse == P_TRACK || parse == P_SKIP) begin
          push     <= 1'b1;
          token_in <= '{kind: KIND_END, evt: evt, pos: 4'd0,
                        flags: {5'd0, parse == P_TRACK || junk, 2'd0}, seq: 2'd0};
        end
        crc_error    <= parse == P_HEADER;
        header_index <= '0;
        bad          <= 1'b0;
        parse        <= (sym_data == SOF) ? P_HEADER : P_IDLE;
      end else if (sym_valid) begin
        case (parse)
          P_HEADER: begin
            if (header_index < 3'd4) header[header_index[1:0]] <= sym_data;
            bad          <= bad | sym_k | sym_error;
            header_index <= header_index + 1'b1;
            if (header_index == 3'd4) check_header <= 1'b1;
          end
          P_TRACK: begin
            if (track_index == 5'd0) begin
              bad           <= sym_k | sym_error;
              track_seq     <= track_seq + 1'b1;
              verdict_valid <= 1'b0;
              bytes_in      <= '0;
              push          <= 1'b1;
              token_in      <= '{kind: KIND_TRACK, evt: evt, pos: pos, flags: 8'd0, seq: track_seq + 1'b1};
            end else begin
              bad <= bad | sym_k | sym_error;
            end
            if (track_index < 5'd16) begin
              track_bytes[127 - 8*track_index[3:0] -: 8] <= sym_data;
              bytes_in <= track_index + 1'b1;
            end
            track_index <= track_index + 1'b1;
            if (track_index == 5'd16) check_track <= 1'b1;
          end
          P_SKIP:
            if (!(sym_k && sym_data == IDLE)) junk <= 1'b1;
          default: ;
        endcase
      end
    end

  // TOKEN QUEUE
  assign queue_slot = 2'(queue_count - (pop ? 3'd1 : 3'd0));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_count    <= '0;
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= 1'b0;
      if (pop) begin
        for (int i = 0; i < 3; i++) queue[i] <= queue[i+1];
      end
      if (push && (queue_count < 3'd4 || pop)) queue[queue_slot] <= token_in;
      if (push && queue_count == 3'd4 && !pop) queue_overflow <= 1'b1;
      queue_count <= queue_count + ((push && (queue_count < 3'd4 || pop)) ? 3'd1 : 3'd0)
                                 - (pop ? 3'd1 : 3'd0);
    end

  assign head = queue[0];

  // WORD WRITER
  typedef enum logic {W_IDLE, W_WORD} write_t;

  write_t       write;
  token_t       word;
  logic [3:0]   beat;
  logic         frame_lost;
  logic [3:0]   frame_kept;
  logic         frame_dropped;
  logic [159:0] word_bits;
  logic         track_current;
  logic         beat_ready;
  logic         word_drop;
  logic         word_overflow;
  logic [3:0]   lost_tracks;

  assign pop = (write == W_IDLE) && queue_count != 3'd0;

  // A track token whose sequence no longer matches was overrun by the next track
  assign track_current = word.seq == track_seq;
  assign word_drop     = (word.kind == KIND_TRACK)
                      && (!track_current || (verdict_valid && !verdict_keep));

  always_comb begin
    word_bits = '0;
    word_bits[159:128] = {word.kind, word.evt, word.pos, word.flags, 2'b00};
    if (word.kind == KIND_END) word_bits[141:130] = {frame_kept, word.flags | {5'd0, frame_dropped, 2'd0}};
    if (word.kind == KIND_TRACK) word_bits[127:0] = track_bytes;

    if (word.kind != KIND_TRACK || word_drop) beat_ready = 1'b1;
    else if (beat == 4'(BEATS - 1)) beat_ready = verdict_valid;
    else beat_ready = 10 * (int'(beat) + 1) <= 32 + 8 * int'(bytes_in);
  end

  assign w_valid  = (write == W_WORD) && beat_ready;
  assign overflow = queue_overflow | word_overflow;
  assign w_data  = word_bits[159 - 10*beat -: 10];
  assign w_drop  = word_drop;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write          <= W_IDLE;
      word           <= '0;
      beat           <= '0;
      frame_lost     <= 1'b0;
      frame_kept     <= '0;
      frame_dropped  <= 1'b0;
      word_overflow  <= 1'b0;
      lost_tracks    <= '0;
      tracks_dropped <= '0;
    end else begin
      tracks_dropped <= lost_tracks;
      lost_tracks    <= '0;
      word_overflow  <= 1'b0;

      if (check_header && !bad && crc == 8'h00 && header[2][7:4] > 4'(MAX_TRACKS))
        lost_tracks <= header[2][7:4] - 4'(MAX_TRACKS);

      case (write)
        W_IDLE:
          if (pop) begin
            word <= head;
            beat <= '0;
            if (head.kind == KIND_START) begin
              frame_lost    <= 1'b0;
              frame_kept    <= '0;
              frame_dropped <= 1'b0;
              write         <= W_WORD;
            end else if (frame_lost) begin
              if (head.kind == KIND_TRACK) lost_tracks <= 4'd1;
            end else begin
              write <= W_WORD;
            end
          end

        default:
          if (beat == 4'd0 && beat_ready && !w_ready) begin
            // No room for a whole word, so it is left out and counted
            write         <= W_IDLE;
            word_overflow <= 1'b1;
            if (word.kind == KIND_START) frame_lost <= 1'b1;
            if (word.kind == KIND_TRACK) begin
              frame_dropped <= 1'b1;
              lost_tracks   <= 4'd1;
            end
          end else if (beat != 4'd0 && !w_ready) begin
            // FIFO flushed in mid-word
            write <= W_IDLE;
          end else if (w_valid && w_ready) begin
            beat <= beat + 1'b1;
            if (beat == 4'(BEATS - 1)) begin
              write <= W_IDLE;
              if (word.kind == KIND_TRACK) begin
                if (word_drop) begin
                  frame_dropped <= 1'b1;
                  lost_tracks   <= 4'd1;
                end else begin
                  frame_kept <= frame_kept + 1'b1;
                end
              end
            end
          end
      endcase
    end

endmodule
