// Packet builder and sender: vertex, deferred and trailer packets with CRC-32, oldest event first.
module formatter
  import vtx_pkg::*;
  import lane_fmt_pkg::*;
  import report_pkg::*;
#(
  parameter int INFLIGHT_LIMIT = 6           // words between the formatter and the lane encoders
) (
  input  logic                              clk,
  input  logic                              rst,

  // Reporting rule
  input  logic                              end_valid,
  output logic                              end_ready,
  input  vertex_end_t                       end_data,
  input  slot_view_t [NUM_SLOTS-1:0]        slot_view,
  output logic [SLOT_W-1:0]                 info_slot,
  output logic [VTX_W-1:0]                  info_vtx,
  input  vertex_info_t                      info,
  output logic                              list_en,
  output logic [LIST_AW-1:0]                list_raddr,
  input  list_entry_t                       list_data,
  input  logic                              list_double,
  output logic                              acc_en,
  output logic [ACC_AW-1:0]                 acc_raddr,
  input  acc_entry_t                        acc_data,
  input  logic                              acc_double,
  output logic [SLOT_W-1:0]                 near_slot,
  output logic [VTX_W-1:0]                  near_vtx,
  input  logic [TRK_W-1:0]                  near_bound,
  input  logic                              ecc_seen,
  input  logic [SLOT_W-1:0]                 ecc_slot,

  // Trailer sent, the slot may be reused
  output logic                              release_valid,
  output logic [SLOT_W-1:0]                 release_slot,
  output logic                              trailer_timed_out,   // flagged trailer taken by the sender

  // Smoothers
  output logic [1:0]                        sm_valid,
  input  logic [1:0]                        sm_ready,
  output logic [SLOT_W-1:0]                 sm_slot,
  output logic [TRK_W-1:0]                  sm_trk,
  output logic signed [POS_W-1:0]           sm_x,
  output logic signed [POS_W-1:0]           sm_y,
  output logic signed [POS_Z_W-1:0]         sm_z,
  input  logic [1:0]                        sm_out_valid,
  input  logic [47:0]                       sm_out_entry [2],
  input  logic [1:0]                        sm_out_bad,

  // Output words to the transmit side
  output logic                              link_valid,
  input  logic                              link_ready,
  output logic [65:0]                       link_data,     // kind (0 data, 1 start, 2 end), word
  input  logic                              link_down,     // transmit domain in reset
  input  logic [7:0]                        link_inflight,

  // Status
  output logic                              tx_drop,       // packet discarded while the link is down
  output logic                              build_drop,    // packet that did not fit its slot region
  input  logic                              scrub_en,
  output logic                              scrub_sweep_done,
  output logic                              err_double,
  output logic [9:0]                        err_addr
);

  localparam int REGION     = 160;            // packet words per slot
  localparam int PKT_AW     = 10;
  localparam int PKT_DEPTH  = NUM_SLOTS * REGION + NUM_SLOTS * NUM_VERTICES;
  localparam int OFF_W      = 8;
  localparam int ISSUE_GAP  = 6;              // clocks from a walk's last track to the next walk's first
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [31:0] K29_7X4 = 32'hFDFD_FDFD;

  typedef enum logic [1:0] {
    KIND_DATA  = 2'd0,
    KIND_START = 2'd1,
    KIND_END   = 2'd2
  } kind_t;

  function automatic logic [PKT_AW-1:0] region_base(logic [SLOT_W-1:0] slot);
    return PKT_AW'({slot, 7'b0}) + PKT_AW'({slot, 5'b0});
  endfunction

  // Vertex positions are kept above the six regions, from word 960
  function automatic logic [PKT_AW-1:0] position_addr(logic [SLOT_W-1:0] slot, logic [VTX_W-1:0] vtx);
    return {4'b1111, slot, vtx};
  endfunction

  // Variance m 2^(2 scale - 22) um^2 as a 5-bit exponent and a 7-bit mantissa, rounding down.
  // With t = 28 - 2 scale, the mantissa is m 2^6 shifted right by max(msb, t), which puts the
  // leading one at bit 6 whenever the exponent max(0, msb - t) is above zero.
  function automatic logic [11:0] encode_variance(logic signed [COV_W-1:0] m, logic [SCALE_W-1:0] scale);
    logic [4:0]        msb, right;
    logic signed [6:0] floor_shift;
    logic [6:0]        exponent, scaled;
    msb = '0;
    for (int i = 0; i < COV_W - 1; i++) if (m[i]) msb = 5'(i);
    floor_shift = 7'sd28 - $signed({1'b0, scale, 1'b0});
    if ($signed({2'b0, msb}) > floor_shift) begin
      right    = msb;
      exponent = {2'b0, msb} - 7'(floor_shift);
    end else begin
      right    = 5'(floor_shift);
      exponent = '0;
    end
    scaled = 7'({m[COV_W-2:0], 6'b0} >> right);
    if (m[COV_W-1] || m == '0) return '0;
    if (exponent > 7'd31) return 12'hFFF;
    return {exponent[4:0], scaled};
  endfunction

  // Words taken by n momentum entries
  function automatic logic [5:0] entry_words(logic [6:0] count);
    return 6'(({1'b0, count, 1'b0} + 9'(count) + 9'd3) >> 2);
  endfunction

  // round(x / 4) clamped to +-32767, given x without its low bit
  function automatic logic [15:0] saturate_position(logic [POS_W-2:0] half);
    logic [15:0] upper;
    logic        increment;
    upper     = half[POS_W-2:1];
    increment = (half[0] || upper == 16'h8000) && upper != 16'h7FFF;
    return upper + 16'(increment);
  endfunction

  // SLOT BOOKKEEPING
  logic [NUM_SLOTS-1:0][GEN_W-1:0]  seen_gen;
  logic [NUM_SLOTS-1:0]             seen;
  logic [NUM_SLOTS-1:0]             fresh;
  logic [NUM_SLOTS-1:0][OFF_W-1:0]  commit;
  logic [NUM_SLOTS-1:0][OFF_W-1:0]  rptr;
  logic [NUM_SLOTS-1:0][3:0]        built;
  logic [NUM_SLOTS-1:0][3:0]        sent_vertex;
  logic [NUM_SLOTS-1:0]             deferred_done;
  logic [NUM_SLOTS-1:0]             slot_ecc;
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0] older;   // older[i][j], slot i opened before slot j

  always_comb
    for (int s = 0; s < NUM_SLOTS; s++)
      fresh[s] = slot_view[s].active && (!seen[s] || seen_gen[s] != slot_view[s].gen);

  // BUILDER STATE
  typedef enum logic [3:0] {
    B_IDLE,
    B_VERTEX,
    B_WALK,
    B_DEFERRED,
    B_DEFERRED_WALK
  } build_state_t;

  build_state_t        bstate;
  vertex_end_t         cur;
  logic [SLOT_W-1:0]   b_slot;
  logic [VTX_W-1:0]    b_vtx;
  logic                b_last;       // deferred scan past the last vertex
  logic                b_deferred;
  logic [OFF_W-1:0]    b_base;
  logic [5:0]          b_words;
  logic [11:0]         b_cov [3];

  // FINISHER STATE
  typedef enum logic [2:0] {
    F_IDLE,
    F_WAIT,
    F_RECORD0,
    F_RECORD1,
    F_START
  } finish_state_t;

  finish_state_t       finish_state;
  logic                finish_busy;
  logic                handover;
  logic [SLOT_W-1:0]   f_slot;
  logic [VTX_W-1:0]    f_vtx;
  logic                f_deferred;
  logic [OFF_W-1:0]    f_base;
  logic [OFF_W-1:0]    f_header;
  logic [OFF_W-1:0]    f_next;        // slot commit once this packet is in
  logic                f_commit;
  logic [6:0]          f_issued;
  logic [63:0]         f_record0, f_record1;
  logic                f_ecc;

  // WALKER
  logic             w_start;
  logic             w_mode_deferred;
  logic [5:0]       a_left, b_left;
  logic [5:0]       a_next, b_next;
  logic [2:0]       a_flight;
  logic [3:0]       b_flight;
  logic [1:0]       list_tag [2];       // valid, second list
  logic             list_back_a, list_back_b;
  logic             acc_tag [2];
  list_entry_t      acc_entry [2];
  logic [TRK_W-1:0] acc_bound;
  logic             decide;
  logic             keep_entry;
  logic [2:0]       a_count;
  logic [3:0]       b_count;
  logic [TRK_W-1:0] a_head, b_head;
  logic             a_pop, b_pop;
  logic             a_done, b_done;
  logic             walk_busy;
  logic [2:0]       b_rank;

  assign list_back_a = list_tag[1][1] && !list_tag[1][0];
  assign list_back_b = list_tag[1][1] && list_tag[1][0];

  // List reads, at most one a clock, to whichever list has room
  logic want_a, want_b, read_a, read_b;

  assign want_a = walk_busy && a_left != 0 && 32'(a_count) + 32'(a_flight) < 4;
  assign want_b = walk_busy && b_left != 0 && 32'(b_count) + 32'(b_flight) < 8;
  assign read_a = want_a && (!want_b || 32'(a_count) <= 32'(b_count));
  assign read_b = want_b && !read_a;

  assign list_en    = read_a || read_b;
  assign list_raddr = list_addr(b_slot, b_vtx, read_a ? a_next : b_next);

  // Acceptance of the nearest seed for a second-seed track
  assign acc_en    = list_back_b;
  assign acc_raddr = acc_addr(b_slot, list_data.trk);
  assign near_slot = b_slot;
  assign near_vtx  = acc_entry[0].nearest;

  // One view serves both the end waiting in B_IDLE and the slot being built
  slot_view_t       view;
  logic [OFF_W-1:0] view_commit;

  // A packet still being finished has not yet moved its slot's commit pointer
  assign view        = slot_view[info_slot];
  assign view_commit = (finish_busy && f_slot == info_slot) ? f_next : commit[info_slot];

  always_comb begin
    logic [VTX_W-1:0] n;
    logic near_accepted;
    n = acc_entry[1].nearest;
    near_accepted = view.ok[n] && acc_entry[1].trk < acc_bound && acc_data.accepted;
    if ({1'b0, n} >= view.count || n == b_vtx) keep_entry = 1'b0;
    else if (w_mode_deferred) keep_entry = view.rank[n] > b_rank && !near_accepted;
    else keep_entry = view.ended[n] && view.rank[n] < b_rank && !near_accepted;
  end

  assign decide = acc_tag[1];

  formatter_fifo #(.WIDTH(TRK_W), .DEPTH_W(2)) u_a_fifo (
    .clk, .rst(rst || w_start), .push(list_back_a), .push_data(list_data.trk),
    .pop(a_pop), .head(a_head), .count(a_count)
  );

  formatter_fifo #(.WIDTH(TRK_W), .DEPTH_W(3)) u_b_fifo (
    .clk, .rst(rst || w_start), .push(decide && keep_entry), .push_data(acc_entry[1].trk),
    .pop(b_pop), .head(b_head), .count(b_count)
  );

  always_ff @(posedge clk)
    if (rst) begin
      list_tag  <= '{default: '0};
      acc_tag   <= '{default: '0};
      a_flight  <= '0;
      b_flight  <= '0;
      a_left    <= '0;
      b_left    <= '0;
    end else if (w_start) begin
      list_tag  <= '{default: '0};
      acc_tag   <= '{default: '0};
      a_flight  <= '0;
      b_flight  <= '0;
      a_left    <= (w_mode_deferred || !cur.ok) ? '0 : info.near_count;
      b_left    <= (!w_mode_deferred && !cur.ok) ? '0 : info.second_count;
      a_next    <= '0;
      b_next    <= 6'd63;
    end else begin
      list_tag[0] <= {list_en, read_b};
      list_tag[1] <= list_tag[0];
      acc_tag[0]  <= list_back_b;
      acc_tag[1]  <= acc_tag[0];
      acc_entry[0] <= list_data;
      acc_entry[1] <= acc_entry[0];
      acc_bound    <= near_bound;
      if (read_a) begin
        a_left <= a_left - 1'b1;
        a_next <= a_next + 1'b1;
      end
      if (read_b) begin
        b_left <= b_left - 1'b1;
        b_next <= b_next - 1'b1;
      end
      a_flight <= a_flight + 3'(read_a) - 3'(list_back_a);
      b_flight <= b_flight + 4'(read_b) - 4'(decide);
    end

  assign a_done = a_left == 0 && a_flight == 0 && a_count == 0;
  assign b_done = b_left == 0 && b_flight == 0 && b_count == 0;

  // MERGE AND ISSUE
  logic             take_a, take_b;
  logic             merged_valid;
  logic [TRK_W-1:0] merged_trk;
  logic [6:0]       issued, packed_count;
  logic             target;
  logic             issue;
  logic [2:0]       issue_age;

  assign take_a = a_count != 0 && (b_done || (b_count != 0 && a_head < b_head));
  assign take_b = b_count != 0 && (a_done || (a_count != 0 && b_head < a_head));
  assign merged_valid = walk_busy && (take_a || take_b) && (issued != 0 || 32'(issue_age) >= ISSUE_GAP);
  assign merged_trk   = take_a ? a_head : b_head;
  assign target       = issued[0];

  assign sm_valid[0] = merged_valid && !target;
  assign sm_valid[1] = merged_valid && target;
  assign sm_slot     = b_slot;
  assign sm_trk      = merged_trk;
  assign issue       = (sm_valid[0] && sm_ready[0]) || (sm_valid[1] && sm_ready[1]);
  assign a_pop       = issue && take_a;
  assign b_pop       = issue && take_b;

  always_ff @(posedge clk)
    if (rst || w_start) issued <= '0;
    else if (issue) issued <= issued + 1'b1;

  // The first track of a walk is held until ISSUE_GAP clocks have passed since the last track of
  // the walk before, so that its entry arrives after the finisher has written that packet's tail.
  // Both walks see the same fixed smoother latency, so the gap carries over to the entries.

  always_ff @(posedge clk)
    if (rst) issue_age <= 3'd7;
    else if (issue) issue_age <= '0;
    else if (issue_age != 3'd7) issue_age <= issue_age + 1'b1;

  // Vertex position for the smoothers
  // The position is written to the packet RAM in B_VERTEX and read back when each walk starts,
  // so vertex and deferred packets take it from the same register. It is loaded three clocks
  // after the read, and a smoother uses it seven clocks after the read at the earliest.
  logic [POS_W+POS_W+POS_Z_W-1:0] walk_position;
  logic [1:0]                      position_tag;
  logic [63:0]                     pkt_rdata;
  logic                            pkt_rdouble;

  always_ff @(posedge clk) begin
    if (rst) position_tag <= '0;
    else position_tag <= {position_tag[0], w_start};
    if (position_tag[1]) walk_position <= pkt_rdata[POS_W+POS_W+POS_Z_W-1:0];
  end

  assign {sm_x, sm_y, sm_z} = walk_position;

  // SMOOTHED ENTRIES
  // The smoothers take tracks in turn, at most one a clock, and both have the same fixed latency
  // behind the track store's fixed two clocks. Entries therefore arrive in issue order, never
  // two in one clock, and are packed as they come without a queue.
  logic        pack_take;
  logic [47:0] pack_entry;
  logic        pack_bad;

  assign pack_take  = sm_out_valid != '0;
  assign pack_entry = sm_out_valid[1] ? sm_out_entry[1] : sm_out_entry[0];
  assign pack_bad   = sm_out_valid[1] ? sm_out_bad[1] : sm_out_bad[0];

  // PACKER
  // Entries are packed back to back, most significant byte first, four entries in three words.
  logic [63:0] hold;
  logic [1:0]  fill;           // 16-bit units held
  logic        pack_write;
  logic [63:0] pack_word;
  logic        flush;
  logic        walk_end;
  logic        pack_done;
  logic        pack_clear;

  always_comb begin
    pack_write = 1'b0;
    pack_word  = '0;
    if (pack_take) begin
      case (fill)
        2'd1: begin pack_write = 1'b1; pack_word = {hold[63:48], pack_entry}; end
        2'd2: begin pack_write = 1'b1; pack_word = {hold[63:32], pack_entry[47:16]}; end
        2'd3: begin pack_write = 1'b1; pack_word = {hold[63:16], pack_entry[47:32]}; end
        default: ;
      endcase
    end else if (flush) begin
      pack_write = 1'b1;
      pack_word  = hold;
    end
  end

  always_ff @(posedge clk)
    if (rst || pack_clear) b_words <= '0;
    else if (pack_write) b_words <= b_words + 1'b1;

  assign walk_end  = walk_busy && a_done && b_done;
  assign pack_done = finish_state == F_WAIT && packed_count == f_issued && !pack_take;
  assign flush     = pack_done && fill != 0;

  always_ff @(posedge clk)
    if (rst || pack_clear) begin
      hold         <= '0;
      fill         <= '0;
      packed_count <= '0;
    end else if (pack_take) begin
      packed_count <= packed_count + 1'b1;
      case (fill)
        2'd0: begin hold <= {pack_entry, 16'b0}; fill <= 2'd3; end
        2'd1: begin hold <= '0; fill <= 2'd0; end
        2'd2: begin hold <= {pack_entry[15:0], 48'b0}; fill <= 2'd1; end
        default: begin hold <= {pack_entry[31:0], 32'b0}; fill <= 2'd2; end
      endcase
    end else if (flush) begin
      hold <= '0;
      fill <= '0;
    end

  // Z OF THE RECORD
  // floor((z + 20) / 40) as floor((floor((z + 20) / 8) + 5 2^17) / 5) - 2^17, four quotient bits
  // a clock. The offset keeps the dividend positive, and the quotient less 2^17 has the same low
  // sixteen bits.
  logic        div_busy;
  logic [2:0]  div_step;
  logic [19:0] div_value;
  logic [19:0] div_quotient;
  logic [2:0]  div_rem;
  logic [15:0] z_record;

  always_ff @(posedge clk)
    if (rst) begin
      div_busy <= 1'b0;
      div_step <= '0;
    end else if (bstate == B_VERTEX) begin
      logic signed [POS_Z_W:0] biased;
      logic signed [POS_Z_W-3:0] eighths;
      biased  = (POS_Z_W+1)'(cur.state.z) + 20;
      eighths = (POS_Z_W-2)'(biased >>> 3);
      div_value <= 20'(eighths) + 20'hA0000;
      div_quotient <= '0;
      div_rem <= '0;
      div_busy <= 1'b1;
      div_step <= '0;
    end else if (div_busy) begin
      logic [6:0] t;
      logic [3:0] digit;
      t = {div_rem, 4'b0} + 7'(div_value[19:16]);
      digit = 4'(t / 7'd5);
      div_rem <= 3'(t - {1'b0, digit, 2'b0} - 7'(digit));
      div_quotient <= {div_quotient[15:0], digit};
      div_value <= {div_value[15:0], 4'b0};
      div_step <= div_step + 1'b1;
      if (div_step == 3'd4) div_busy <= 1'b0;
    end

  always_comb
    if (div_quotient > 20'd163839) z_record = 16'h7FFF;
    else if (div_quotient < 20'd98304) z_record = 16'h8000;
    else z_record = div_quotient[15:0];

  // VARIANCES OF THE RECORD
  // One encoder takes cxx, cyy and czz in turn while the divider runs.
  logic [2:0]              cov_step;
  logic signed [COV_W-1:0] cov_value;
  logic [SCALE_W-1:0]      cov_scale;

  always_comb begin
    cov_value = cur.state.czz;
    if (cov_step[0]) cov_value = cur.state.cxx;
    if (cov_step[1]) cov_value = cur.state.cyy;
    cov_scale = cov_step[2] ? cur.state.scale_z : cur.state.scale_t;
  end

  always_ff @(posedge clk)
    if (rst) cov_step <= '0;
    else cov_step <= (bstate == B_VERTEX) ? 3'b001 : {cov_step[1:0], 1'b0};

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++) if (cov_step[i]) b_cov[i] <= encode_variance(cov_value, cov_scale);

  // RECORD WORDS
  logic        ecc_build;
  logic [63:0] record0, record1;
  logic [11:0] chi2_record;

  assign chi2_record = (cur.state.chi2[15:3] > 13'd4095) ? 12'hFFF : cur.state.chi2[14:3];
  assign record0 = {saturate_position(cur.state.x[POS_W-1:1]), saturate_position(cur.state.y[POS_W-1:1]),
                    z_record, b_cov[0], b_cov[1][11:8]};
  assign record1 = {b_cov[1][7:0], b_cov[2], chi2_record, cur.state.naccepted, info.offered,
                    info.overflow, 1'b0, cur.ecc | ecc_build, cur.lane_timeout, 16'b0};

  // START WORD
  // The event number is left zero here and filled in by the sender, which selects the slot's
  // view for the trailer anyway.
  logic [63:0] start_word;

  assign start_word = {K27_7, f_deferred ? 8'h02 : 8'h01, 16'b0, 5'b0, f_vtx, 1'b0, f_issued, 16'b0};

  // FINISHER
  // A walk hands its packet over once its last track is issued, and the walker moves on to the
  // next vertex while the finisher waits for the last entries, flushes the packer and writes the
  // record and the start word. The record is taken at the handover, because the next vertex
  // reuses the divider and the variance encoder.

  // The region check counts the entries actually issued. The regions hold every packet of a
  // legal event, so a packet is refused only after an upset.
  logic [OFF_W-1:0] walk_next;
  logic             walk_fits;
  logic             f_fits;

  assign walk_next   = b_base + (b_deferred ? OFF_W'(1) : OFF_W'(3)) + OFF_W'(entry_words(issued));
  assign walk_fits   = (b_deferred && issued == 0) ||
                       32'(b_base) + (b_deferred ? 1 : 3) + 32'(entry_words(issued)) <= REGION;

  assign finish_busy = finish_state != F_IDLE;
  assign handover    = walk_end && !finish_busy && (b_deferred || (!div_busy && cov_step == '0));
  assign f_header    = f_deferred ? OFF_W'(1) : OFF_W'(3);
  assign f_commit    = f_fits && (!f_deferred || f_issued != 0);
  assign pack_clear  = finish_state == F_START;

  always_ff @(posedge clk)
    if (rst) begin
      finish_state <= F_IDLE;
      f_ecc        <= 1'b0;
      build_drop   <= 1'b0;
    end else begin
      build_drop <= finish_state == F_START && !f_fits;
      if (finish_busy && pack_take && pack_bad) f_ecc <= 1'b1;

      case (finish_state)
        F_IDLE:
          if (handover) begin
            f_slot       <= b_slot;
            f_vtx        <= b_vtx;
            f_deferred   <= b_deferred;
            f_base       <= b_base;
            f_issued     <= issued;
            f_fits       <= walk_fits;
            f_next       <= ((b_deferred && issued == 0) || !walk_fits) ? b_base : walk_next;
            f_record0    <= record0;
            f_record1    <= record1;
            f_ecc        <= pack_take && pack_bad;
            finish_state <= F_WAIT;
          end

        F_WAIT:
          if (pack_done && fill == 0) finish_state <= (f_deferred || !f_fits) ? F_START : F_RECORD0;

        F_RECORD0: finish_state <= F_RECORD1;
        F_RECORD1: finish_state <= F_START;
        default:   finish_state <= F_IDLE;
      endcase
    end

  // PACKET RAM WRITES
  logic              pkt_we;
  logic [PKT_AW-1:0] pkt_waddr;
  logic [63:0]       pkt_wdata;
  logic [SLOT_W-1:0] pack_slot;
  logic [OFF_W-1:0]  pack_base;
  logic              position_write;

  // Entries belong to the finisher's packet while it has one, otherwise to the walk
  assign pack_slot = finish_busy ? f_slot : b_slot;
  assign pack_base = finish_busy ? f_base + f_header : b_base + (b_deferred ? OFF_W'(1) : OFF_W'(3));

  always_comb begin
    pkt_we         = 1'b0;
    pkt_waddr      = region_base(pack_slot) + PKT_AW'(pack_base) + PKT_AW'(b_words);
    pkt_wdata      = pack_word;
    position_write = 1'b0;
    if (pack_write) begin
      pkt_we = 32'(pack_base) + 32'(b_words) < REGION;
    end else if (finish_state == F_RECORD0) begin
      pkt_we    = 1'b1;
      pkt_waddr = region_base(f_slot) + PKT_AW'(f_base) + PKT_AW'(1);
      pkt_wdata = f_record0;
    end else if (finish_state == F_RECORD1) begin
      pkt_we    = 1'b1;
      pkt_waddr = region_base(f_slot) + PKT_AW'(f_base) + PKT_AW'(2);
      pkt_wdata = {f_record1[63:18], f_record1[17] | f_ecc, f_record1[16:0]};
    end else if (finish_state == F_START && f_commit) begin
      pkt_we    = 1'b1;
      pkt_waddr = region_base(f_slot) + PKT_AW'(f_base);
      pkt_wdata = start_word;
    end else if (bstate == B_VERTEX) begin
      pkt_we         = 1'b1;
      pkt_waddr      = position_addr(cur.slot, cur.vtx);
      pkt_wdata      = 64'({cur.state.x, cur.state.y, cur.state.z});
      position_write = 1'b1;
    end
  end

  // BUILD CONTROL
  logic [NUM_SLOTS-1:0] deferred_due;
  logic [SLOT_W-1:0]    deferred_slot;
  logic                 end_usable;

  always_comb begin
    deferred_due  = '0;
    deferred_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      deferred_due[s] = slot_view[s].active && seen[s] && !fresh[s] && !slot_view[s].timed_out &&
                        !deferred_done[s] && built[s] == slot_view[s].count;
      if (deferred_due[s]) deferred_slot = SLOT_W'(s);
    end
  end

  assign end_usable = 32'(end_data.slot) < NUM_SLOTS && view.active &&
                      !view.timed_out && view.gen == end_data.gen &&
                      !fresh[end_data.slot];
  assign end_ready  = bstate == B_IDLE && deferred_due == '0;

  assign info_slot = (bstate == B_IDLE) ? end_data.slot : b_slot;
  assign info_vtx  = (bstate == B_IDLE) ? end_data.vtx : b_vtx;

  assign w_mode_deferred = b_deferred;
  assign walk_busy = (bstate == B_WALK || bstate == B_DEFERRED_WALK) && !w_start;

  always_ff @(posedge clk)
    if (rst) begin
      bstate     <= B_IDLE;
      b_deferred <= 1'b0;
      w_start    <= 1'b0;
      ecc_build  <= 1'b0;
    end else begin
      w_start    <= 1'b0;
      if ((pack_take && pack_bad && !finish_busy) || (position_tag[1] && pkt_rdouble))
        ecc_build <= 1'b1;

      case (bstate)
        B_IDLE: begin
          ecc_build <= 1'b0;
          if (deferred_due != '0) begin
            b_slot     <= deferred_slot;
            b_vtx      <= '0;
            b_last     <= 1'b0;
            b_deferred <= 1'b1;
            bstate     <= B_DEFERRED;
          end else if (end_valid) begin
            cur        <= end_data;
            b_slot     <= end_data.slot;
            b_vtx      <= end_data.vtx;
            b_deferred <= 1'b0;
            b_base     <= view_commit;
            b_rank     <= view.rank[end_data.vtx];
            if (end_usable) bstate <= B_VERTEX;
          end
        end

        // The position write waits for a free port, since the finisher may still be writing
        B_VERTEX:
          if (position_write) begin
            w_start <= 1'b1;
            bstate  <= B_WALK;
          end

        B_WALK:
          if (handover) bstate <= B_IDLE;

        // The scan ends only when its last packet is committed, so the trailer cannot pass it
        B_DEFERRED:
          if (b_last || {1'b0, b_vtx} >= view.count) begin
            if (!finish_busy) bstate <= B_IDLE;
          end else if (view.ok[b_vtx] && info.second_count != 0) begin
            b_base  <= view_commit;
            b_rank  <= view.rank[b_vtx];
            w_start <= 1'b1;
            bstate  <= B_DEFERRED_WALK;
          end else begin
            {b_last, b_vtx} <= {1'b0, b_vtx} + 1'b1;
          end

        B_DEFERRED_WALK:
          if (handover) begin
            {b_last, b_vtx} <= {1'b0, b_vtx} + 1'b1;
            bstate <= B_DEFERRED;
          end

        default: bstate <= B_IDLE;
      endcase
    end

  // SLOT COMMITS
  logic             commit_now;
  logic [OFF_W-1:0] commit_to;

  assign commit_now = finish_state == F_START && f_commit && !slot_view[f_slot].timed_out;
  assign commit_to  = f_next;

  // SENDER
  typedef enum logic [2:0] {
    S_IDLE,
    S_HEAD,
    S_STREAM,
    S_TRAILER,
    S_TRAILER_END,
    S_RELEASE
  } send_state_t;

  send_state_t       sstate;
  logic [SLOT_W-1:0] s_slot;
  logic [5:0]        s_left;        // packet words still to read
  logic [5:0]        s_emit;        // data words still to emit
  logic              s_sized;       // s_left and s_emit taken from the start word
  logic [OFF_W-1:0]  s_next;
  logic              s_vertex_packet;
  logic              s_dropping;    // a word of this packet was discarded
  logic              pkt_re;
  logic [PKT_AW-1:0] pkt_raddr;
  logic              pkt_rvalid;
  logic [1:0]        read_flight;
  logic [1:0]        read_tag;
  logic [64:0]       skid_head;
  logic [2:0]        skid_count;
  logic              skid_pop;

  // Candidate slots, oldest first
  logic [NUM_SLOTS-1:0] due, ready_slot, has_packet;
  logic [SLOT_W-1:0]    pick;
  logic                 pick_any;
  logic                 pick_trailer;

  function automatic logic [SLOT_W-1:0] oldest(logic [NUM_SLOTS-1:0] candidates,
                                               logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0] age);
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int i = NUM_SLOTS - 1; i >= 0; i--) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < NUM_SLOTS; j++) if (candidates[j] && age[j][i]) beaten = 1'b1;
      if (candidates[i] && !beaten) result = SLOT_W'(i);
    end
    return result;
  endfunction

  always_comb
    for (int s = 0; s < NUM_SLOTS; s++) begin
      due[s]        = slot_view[s].active && seen[s] && !fresh[s] && slot_view[s].timed_out;
      has_packet[s] = commit[s] != rptr[s];
      ready_slot[s] = slot_view[s].active && seen[s] && !fresh[s] && !slot_view[s].timed_out &&
                      (has_packet[s] || deferred_done[s]);
    end

  assign pick_trailer = due != '0 || !has_packet[oldest(ready_slot, older)];
  assign pick         = (due != '0) ? oldest(due, older) : oldest(ready_slot, older);
  assign pick_any     = (due | ready_slot) != '0;

  // Output register
  // A start word waits until fewer than INFLIGHT_LIMIT words are in flight and its next two
  // data words, or all of them, are in the skid buffer. The rest of the packet then follows at
  // up to one word a clock, which keeps the link FIFO from running dry inside the packet.
  logic        emit_valid;
  logic        emit_go;
  kind_t       emit_kind;
  logic [63:0] emit_data;
  logic        discard;
  logic        lead_ok;
  logic        start_ok;

  assign discard    = s_dropping || link_down;
  assign lead_ok    = sstate != S_STREAM || skid_count >= 3'd2 || 6'(skid_count) >= s_emit;
  assign start_ok   = emit_kind != KIND_START || (32'(link_inflight) < INFLIGHT_LIMIT && lead_ok);
  assign emit_go    = emit_valid && (discard || (link_ready && start_ok));
  assign link_valid = emit_valid && !discard && start_ok;
  assign link_data  = {emit_kind, emit_data};

  // CRC over the bytes after the start symbol
  // The start word is taken as eight bytes with a leading zero, from a preset that a zero byte
  // turns into all ones, so the CRC always takes whole words.
  localparam logic [31:0] CRC_PRESET = 32'h9BF1_A90F;

  logic [63:0] crc_word;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] crc;

  assign crc_word = (emit_kind == KIND_START) ? {8'h00, emit_data[55:0]} : emit_data;

  always_comb begin
    crc_next = (emit_kind == KIND_START) ? CRC_PRESET : crc_state;
    for (int i = 0; i < 8; i++) crc_next = crc_pkg::crc32_byte(crc_next, crc_word[63-8*i -: 8]);
  end

  always_ff @(posedge clk)
    if (rst) crc_state <= '1;
    else if (emit_go && emit_kind != KIND_END) crc_state <= crc_next;

  // The end word is loaded in the clock its last word leaves, so its CRC is taken ahead
  assign crc = emit_go ? ~crc_next : ~crc_state;

  // Packet reads, two clocks, into a four-word skid buffer. The builder's position read takes
  // the port first. The start word and the first data word are read before the length is known,
  // since every stored packet has at least one data word.
  logic send_re;

  assign send_re   = !w_start && (sstate == S_HEAD || sstate == S_STREAM) && s_left != 0 &&
                     32'(skid_count) + 32'(read_flight) < 4;
  assign pkt_re    = send_re || w_start;
  assign pkt_raddr = w_start ? position_addr(b_slot, b_vtx) : region_base(s_slot) + PKT_AW'(s_next);

  always_ff @(posedge clk)
    if (rst) begin
      read_flight <= '0;
      read_tag    <= '0;
    end else begin
      read_tag    <= {read_tag[0], send_re};
      read_flight <= read_flight + 2'(send_re) - 2'(read_tag[1]);
    end

  formatter_fifo #(.WIDTH(65), .DEPTH_W(2)) u_skid (
    .clk, .rst, .push(read_tag[1]), .push_data({pkt_rdouble, pkt_rdata}),
    .pop(skid_pop), .head(skid_head), .count(skid_count)
  );


  logic [5:0] head_words;
  assign head_words = (skid_head[55:48] == 8'h01 ? 6'd2 : 6'd0) + entry_words(skid_head[22:16]);

  logic [15:0] trailer_status;
  assign trailer_status = {slot_view[s_slot].timed_out, slot_view[s_slot].status[5:2],
                           slot_view[s_slot].status[1] | slot_view[s_slot].overflow,
                           slot_view[s_slot].status[0] | slot_ecc[s_slot],
                           slot_view[s_slot].timed_out && sent_vertex[s_slot] != slot_view[s_slot].count,
                           4'b0, slot_view[s_slot].count};

  assign skid_pop = ((sstate == S_HEAD && s_sized) || (sstate == S_STREAM && s_emit != 0)) &&
                    skid_count != 0 && (!emit_valid || emit_go);

  always_ff @(posedge clk)
    if (rst) begin
      sstate        <= S_IDLE;
      emit_valid    <= 1'b0;
      release_valid <= 1'b0;
      tx_drop       <= 1'b0;
      s_left        <= '0;
      s_emit        <= '0;
      s_sized       <= 1'b0;
      s_dropping    <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      tx_drop       <= emit_go && emit_kind == KIND_END && discard;
      if (emit_go) emit_valid <= 1'b0;
      if (send_re) s_next <= s_next + 1'b1;
      if (send_re) s_left <= s_left - 1'b1;
      if (link_down) s_dropping <= 1'b1;

      case (sstate)
        S_IDLE:
          if (pick_any && !emit_valid && !release_valid) begin
            s_slot     <= pick;
            s_next     <= rptr[pick];
            s_left     <= 6'd2;
            s_sized    <= 1'b0;
            s_dropping <= link_down;
            sstate     <= pick_trailer ? S_TRAILER : S_HEAD;
          end

        // The length is taken while the start word waits in the skid buffer, so the reads run on
        S_HEAD:
          if (!s_sized) begin
            if (skid_count != 0) begin
              s_left  <= s_left - 6'(send_re) + head_words - 1'b1;
              s_emit  <= head_words;
              s_sized <= 1'b1;
            end
          end else if (skid_pop) begin
            emit_valid      <= 1'b1;
            emit_kind       <= KIND_START;
            emit_data       <= {skid_head[63:48], slot_view[s_slot].evt, skid_head[31:0]};
            s_vertex_packet <= skid_head[55:48] == 8'h01;
            sstate          <= S_STREAM;
          end

        S_STREAM:
          if (s_emit == 0) begin
            if (!emit_valid || emit_go) begin
              emit_valid <= 1'b1;
              emit_kind  <= KIND_END;
              emit_data  <= {crc, K29_7X4};
              sstate     <= S_IDLE;
            end
          end else if (skid_pop) begin
            emit_valid <= 1'b1;
            emit_kind  <= KIND_DATA;
            emit_data  <= skid_head[63:0];
            s_emit     <= s_emit - 1'b1;
          end

        S_TRAILER:
          if (!emit_valid) begin
            emit_valid <= 1'b1;
            emit_kind  <= KIND_START;
            emit_data  <= {K27_7, 8'h03, slot_view[s_slot].evt, 16'b0, trailer_status};
            sstate     <= S_TRAILER_END;
          end

        S_TRAILER_END:
          if (!emit_valid || emit_go) begin
            emit_valid <= 1'b1;
            emit_kind  <= KIND_END;
            emit_data  <= {crc, K29_7X4};
            sstate     <= S_RELEASE;
          end

        S_RELEASE:
          // The slot is handed back only when the builder has left it
          if (!emit_valid && !(bstate != B_IDLE && b_slot == s_slot) && !(finish_busy && f_slot == s_slot)) begin
            release_valid <= 1'b1;
            sstate        <= S_IDLE;
          end

        default: sstate <= S_IDLE;
      endcase
    end

  assign release_slot = s_slot;
  assign trailer_timed_out = sstate == S_TRAILER && !emit_valid && slot_view[s_slot].timed_out;

  // SLOT REGISTERS
  logic packet_sent;
  assign packet_sent = sstate == S_STREAM && s_emit == 0 && (!emit_valid || emit_go);

  always_ff @(posedge clk)
    if (rst) begin
      seen          <= '0;
      seen_gen      <= '0;
      commit        <= '0;
      rptr          <= '0;
      built         <= '0;
      sent_vertex   <= '0;
      deferred_done <= '0;
      slot_ecc      <= '0;
      older         <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++)
        if (fresh[s]) begin
          seen[s]          <= 1'b1;
          seen_gen[s]      <= slot_view[s].gen;
          commit[s]        <= '0;
          rptr[s]          <= '0;
          built[s]         <= '0;
          sent_vertex[s]   <= '0;
          deferred_done[s] <= 1'b0;
          slot_ecc[s]      <= 1'b0;
          for (int j = 0; j < NUM_SLOTS; j++) begin
            older[s][j] <= 1'b0;
            older[j][s] <= j != s && slot_view[j].active;
          end
        end

      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (commit_now && f_slot == SLOT_W'(s)) commit[s] <= commit_to;
        if (finish_state == F_START && !f_deferred && f_slot == SLOT_W'(s))
          built[s] <= built[s] + 1'b1;
        if (bstate == B_DEFERRED && (b_last || {1'b0, b_vtx} >= view.count) && !finish_busy &&
            b_slot == SLOT_W'(s))
          deferred_done[s] <= 1'b1;
        if (packet_sent && s_slot == SLOT_W'(s)) begin
          rptr[s] <= s_next;
          if (s_vertex_packet) sent_vertex[s] <= sent_vertex[s] + 1'b1;
        end
        if ((ecc_seen && ecc_slot == SLOT_W'(s)) ||
            (walk_busy && (list_double || acc_double || ecc_build) && b_slot == SLOT_W'(s)) ||
            (finish_busy && f_ecc && f_slot == SLOT_W'(s)) ||
            (sstate == S_STREAM && skid_pop && skid_head[64] && s_slot == SLOT_W'(s)))
          slot_ecc[s] <= 1'b1;
        if (release_valid && s_slot == SLOT_W'(s)) seen[s] <= 1'b0;
      end
    end

  // PACKET RAM
  seeding_ram #(.DATA_W(64), .ADDR_W(PKT_AW), .DEPTH(PKT_DEPTH)) u_packets (
    .clk, .rst,
    .w_en     (pkt_we),
    .w_addr   (pkt_waddr),
    .w_data   (pkt_wdata),
    .r_en     (pkt_re),
    .r_addr   (pkt_raddr),
    .r_data   (pkt_rdata),
    .r_valid  (pkt_rvalid),
    .r_double (pkt_rdouble),
    .scrub_en,
    .scrub_sweep_done,
    .err_double,
    .err_addr
  );

  logic unused;
  assign unused = ^{cur.slot, cur.gen, pkt_rvalid, view, skid_head[23]};

endmodule
